..
   ===========================================================================
   run_14_gates_by_registers.rst  gates at their registers, both revisions
   ===========================================================================

============================================================
Run 14: clock gates at their registers, both revisions
============================================================

Run 13 left each clock gate where the placer put it, near its enable logic,
246 um on average and up to 659 um from the middle of its registers. Before
the tree is built, the flow now moves every gate to the middle of the
registers that it clocks and legalizes it there (``flow/gate_place.tcl``)::

   gate_place: 180 clock gates moved to the middle of their registers, 246 um on average

The tree is then built below each gate from its new place. The layout was
built with ``make layout NUM_CORES=8`` (the same DEF from two build
folders), the parity ECO on it with ``make parity-layout``, and the whole
sign-off run of each revision was started with ``--record`` and its own
output folder.

1 Results
=========

The figures of the three layouts of release 1.1 and of release 1.0.1 are
listed below, from the sign-off checks at the slow and fast corners and the
power check at the typical corner.

================================  ===========  ===========  ===========  ===========
Figure                            1.0.1 (10)   Run 12       Run 13       Run 14
================================  ===========  ===========  ===========  ===========
power on the workload             134.63 mW    92.62 mW     91.74 mW     91.83 mW
worst setup slack, slow           +0.737 ns    not run      +0.146 ns    +0.321 ns
worst hold slack, fast            +0.055 ns    not run      +0.051 ns    +0.048 ns
register skew, slow (flow)        0.45 ns      0.45 ns      0.70 ns      0.57 ns
standard cells after routing      91,953       79,189       78,463       78,063
synthesized cells                 80,519       66,581       66,581       66,581
================================  ===========  ===========  ===========  ===========

Moving the gates did not lower the power (91.74 to 91.83 mW), because the
dependence planes' subtrees still span the front end: a plane's 32 flops sit
by channel beside the other planes' bits, up to 560 um apart. It shortened
the gated subtrees enough to cut the register skew by 0.14 ns and to give
the drain's write data, the worst path, 0.18 ns more.

The power by unit and kind of run 14 (``scripts/power_by_unit.py``) is listed
below in mW.

=======================  ==========  ===============  =========  =============  ======  ======
Unit                     Clock tree  Flop clock pins  Flop data  Combinational  Macros  Total
=======================  ==========  ===============  =========  =============  ======  ======
u_misr (4 slices)        7.65        7.89             1.45       3.30           0.00    20.30
u_xalloc (4 slices)      2.98        6.55             1.31       1.13           0.00    11.98
u_snapshot (4 slices)    0.27        0.42             3.27       0.03           0.00    3.99
u_store (4 slices)       2.45        6.25             1.09       2.35           25.00   37.14
u_elim (4 slices)        1.34        2.18             0.83       0.99           0.00    5.34
u_accum (4 slices)       0.54        1.21             0.43       0.21           0.00    2.38
u_link_rx                1.03        1.73             0.97       0.36           0.00    4.10
u_log                    0.14        0.69             0.00       0.00           0.04    0.88
u_run_ctrl               0.02        0.13             0.00       0.04           0.00    0.20
u_apb_regs               0.06        0.07             0.00       0.00           0.00    0.14
u_cdc                    0.04        0.21             0.00       0.02           0.00    0.27
synchronizers            0.00        0.04             0.00       0.00           0.00    0.04
clock root               5.06        0.00             0.00       0.00           0.00    5.06
other                    0.02        0.01             0.00       0.00           0.00    0.03
total                    21.60       27.39            9.37       8.44           25.04   91.83
=======================  ==========  ===============  =========  =============  ======  ======

The power of each unit before (release 1.0.1, run 11) and after (run 14) is
listed below in mW.

=======================  ======  ======  ======  =================================
Unit                     1.0.1   1.1     Change  Change taken
=======================  ======  ======  ======  =================================
u_snapshot (4 slices)    26.66   3.99    -22.67  load at a close, row select
u_elim (4 slices)        15.55   5.34    -10.21  a gate a basis row
u_misr (4 slices)        26.92   20.30   -6.62   a gate a dependence plane
u_link_rx                6.33    4.10    -2.23   a gate a buffer entry
u_store (4 slices)       38.23   37.14   -1.09   a gate on tags and waiting buffer
u_run_ctrl               1.26    0.20    -1.06   a gate on the golden copy
u_xalloc (4 slices)      10.86   11.98   +1.12   plane live bits and selects
accum, log, APB, CDC     3.68    3.71    +0.03   (and synchronizers)
clock root               5.13    5.06    -0.07
other                    0.00    0.03    +0.03
total                    134.63  91.83   -42.80
=======================  ======  ======  ======  =================================

Against run 11, the snapshot buffers give 22.7 mW, the eliminator 10.2 mW,
the MISR planes 6.6 mW, the link receiver 2.2 mW, the store 1.1 mW and the
run control 1.1 mW. The estimates were 24, 10, 10, 2.4, 2.4 and 1.2 mW. The
planes fall short because their gated subtrees kept most of their clock tree
power (8.05 to 7.65 mW), and the allocation unit grows by 1.1 mW with the 72
live bits and their tree. The flops of each unit are now clocked on 0.537
(planes), 0.010 (snapshot buffers), 0.217 (eliminator), 0.811 (store) and
0.525 (link receiver) of the cycles.

2 Parity revision
=================

The ECO script ran unchanged on the new base and made the same 346 cells,
placed in the place of 419 fillers with no cell moved, and removed 51 (the
12 spare parity write flops and the buffers and ties only they used)::

   eco: 346 cells added, 51 cells removed
   eco: after global route, worst setup 0.645 ns, hold 0.065 ns

Its netlist is EQUIVALENT to the patched RTL. The parity revision takes
92.18 mW on the workload, 0.35 mW over the base. Its worst setup slack is
+0.319 ns and its worst hold slack +0.053 ns, and the parity tree into bit
K+1 of the macros has at least 2.7 ns of setup slack.

3 Sign-off
==========

Both whole sign-off runs passed every check, DRC with the kit's extra rules
included (2,881 s and 3,146 s of the runs), and wrote their figures to
``runs/signoff.csv``::

   PASS  slack        51 of 51 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed, 2881 s
         note: density was not checked
   figures: ... power_mw=91.831 period_ns=7.14 setup_slack_ns=0.32057 hold_slack_ns=0.048302 ...
   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed
   figures: ... power_mw=92.18 ... setup_slack_ns=0.31895 hold_slack_ns=0.052716 ... eco_cells_added_or_moved=346
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: rebuilt, levels, faults, record

The worst hold path of the base is the write data of a store macro at the
fast corner (A_DIN[16], +0.048 ns), and of the parity revision a link input
(+0.053 ns). Density was not checked, and the GDS has no fill.

The own checks passed on both layouts: scan shift through all eight chains
(1,898 and 1,897 flops in the base, 1,897 and 1,896 in the parity
revision), the four-state output check, TopMetal2 and the clock report. The
floorplan check passed on both, with the starting utilization open on the
base (48.55% against 52 +/- 1%, listed in ``signoff/pending``). The views
of both revisions were rebuilt with ``make views``, and the layout digests
of both final layouts were written to ``runs/layout_digests.txt``.
