..
   ===========================================================================
   run_19_grade_155mhz_first_layout.rst  first layout at 6.45 ns
   ===========================================================================

=========================================
Run 19: first layout of the 155 MHz grade
=========================================

The sign-off limits now give core_clk a period of 6.45 ns (155 MHz) in func,
with the same uncertainties, port budgets in ns, power goal and outline as
release 1.2. The constraints of func and of the layout flow were set to
6.45 ns (commit 95b0647), and the release 1.2 RTL was synthesized and laid
out unchanged in the release 1.2 outline with ``make layout NUM_CORES=8``.
Synthesis now aims at 6.45 ns and reports the clock met by its own estimate
with 0.16 ns to spare, in 66,762 cells (66,594 at 7.14 ns). The locked bench
passed on the RTL at 6.45 ns (16 of 16 items).

1 Placement and global routing
==============================

Placement starts at 51.99 % of the free area (floorplan check). With ideal
clocks its worst setup path is the recovery path of the core reset
synchronizer to a store agent flop (-1.032 ns, run 16: +0.109 ns at
7.14 ns), a buffer chain across the die that the tree stage shortens. The
basis loop reads 4.283 ns (run 16: 4.776 ns), the store and log SRAM reads
+0.378 and +0.188 ns, and the link input -0.141 ns. The drop after
placement is 0.73 % on VDD and 0.48 % on VSS at the fast corner without a
workload.

The repair after the tree started from 460 failing endpoints and ended at
+0.178 ns in the flow's own timing::

          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.659 |     -331.6 |    460 | ...elim_at\[2\]$_DFFE_PP0P_/RESET_B
          3r |    5097 |    6503 |     1824 |      0 |    11 |    -1.9% |    0.181 |        0.0 |      0 | ...macro_data\[16\]$_DFF_P_/D

Global routing ended with no edge over capacity, and its repair found no
setup miss (+0.492 ns in the flow's timing)::

   Total          3729333        812073           21.78%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1728.0, 1281.6) (1756.8, 1310.4) um: 118% of what detailed routing can fill; 0.2% of the die is above 100%.

Detailed routing ended with no violation, in 77,076 cells.

2 Worst path of each group
==========================

The sign-off timing checks were run with ``--only timing`` and their own
output folder, and passed (setup +0.096 ns, hold +0.022 ns). The worst
setup path of each group in func at the slow corner, from ``make
worst-paths`` on that run, is listed below with the figures that run 17
gave or that the 0.69 ns shorter period would give.

=============================  ================================  ======  ======  =======  ==========================
Group                          End                               Logic   Wire    Slack    Run 17 at 7.14 ns
=============================  ================================  ======  ======  =======  ==========================
drain write data               slice 3 ``macro_data[38]``        5.640   0.064   +0.096   +0.538 (5.82 ns of logic)
dependence-plane gate enables  slice 3 plane 1 gate              4.529   0.069   +0.353   +0.754
basis-row gate enables         slice 1 row 5 gate                4.758   0.043   +0.619   +0.845
other clock gate enables       slice 1 snapshot buffer 0 gate    3.256   0.047   +1.589
eliminator basis loop          slice 1 row 5 gate                4.758   0.043   +0.619
read row into the eliminator   slice 2 ``stage_row[13]``         5.060   0.060   +0.624
SRAM read capture              slice 3 ``read_capture[29]``      0.000   0.000   +0.532
SRAM input pins                log ``A_MEN``                     2.334   0.085   +2.748
channel link inputs            ``u_link_rx.occupancy[0]``        1.475   0.075   +0.526
ready output                   ``chan_ready``                    0.920   0.010   +1.446
result outputs                 ``result_pass``                   0.980   0.016   +2.794
APB inputs                     ``u_apb_regs.prdata[21]``         4.102   0.022   +6.980
APB outputs                    ``apb_pready``                    0.937   0.013   +9.910
crossings core to APB          ``u_core_reset_release.stage1``   0.157   0.002   +4.116
crossings APB to core          ``u_run_ctrl.run_start``          4.066   0.077   +1.796
synchronized resets            slice 2 ``basis_valid[3]``        3.496   0.091   +2.293
=============================  ================================  ======  ======  =======  ==========================

Every group closes in the layout, so no path asks for a change of the RTL.
The drain write data, which was expected near -0.15 ns, comes out at
+0.096 ns, because synthesis at the shorter period builds the drain's row
and buffer selects 0.18 ns faster (5.64 against 5.82 ns of logic). The
gate enables keep 0.35 and 0.62 ns. The SRAM read capture is set by the
macro's clock-to-output and the 0.3 ns lead of the macro clock, and has not
moved. Hold at the fast corner is +0.053 ns in func (a link input) and
+0.022 ns in shift (``apb_pwdata[20]`` into a golden value register,
+0.008 ns in run 17), so no hold was traded for setup.

The power check on this layout read 101.22 mW on the workload at 6.45 ns
(``--only power``), against the goal of 105 mW.

3 Parity ECO
============

The unchanged ECO script ran on the new base: 346 cells added, 0 moved, 47
removed. The frozen list changed with the base's cell names and was
written again. Its timing (``--only timing``) passed at +0.096 ns, the same
drain path as the base, but the read row into the eliminator of slice 3 fell
to +0.287 ns against +0.656 ns on the same endpoint in the base::

   g_slice[3].u_slice.u_store.captured[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   4    0.0740    0.3899    0.6208
   ...
   g_slice[3].u_slice.u_elim.stage_row[18]$_DFF_P_/D                                                    0.2874 slack

The read track's macro field flop ``captured[4]`` starts the row select,
and the ECO had tapped it, and ``captured[5]``, for the parity bit's mux at
the root of the read check's xor tree, 350 um away. The xor tree itself
stood within 10 um of the row select gates that it taps. The mux now stands
beside the field flops (commit d8751d3), so that the long wires are those of
the parity flops and the mux output, which are not on the row select. After
the change the same endpoint reads +0.426 ns, the worst read row of any
slice, and the flag +0.624 ns.

The first whole sign-off run of the parity revision then failed
``equiv`` on slice 2's flag::

   fail registers: 1 of 15172 registers' next states differ from the synthesised netlist: g_slice[2].u_slice.u_store.parity_error

and the workload on the final netlist set PERR with no store fault. The
ECO takes each row bit from the first gate that all three capture flops
of the bit reach. In the new synthesis the select of slice 2's bit 1 is
merged into the eliminator's first gate, which also reads ``basis[1]``,
``basis_valid[1]`` and the row's first flag, so no net carries the bare
row bit there. The ECO now takes a gate only if its input cone holds
nothing but the bit's three capture flops and the macro field, and where
none does, a 4-input mux selects the bit again from the capture flops,
beside the field flops (commit 87359e2). That happens for slice 2's bit 1
alone, so the ECO adds 347 cells. Its netlist is equivalent to the patched
RTL (``make parity-equiv`` and sign-off's ``equiv``, 6 of 6).

The read path figures of the three ECO versions are listed below (sign-off
timing at the slow corner, ``--only`` runs).

=============================  ===========  ===========  ===========  ===========
Parity group                   First ECO    Mux moved    Bit 1 mux    Base
=============================  ===========  ===========  ===========  ===========
read row into the eliminator   +0.287       +0.426       +0.426       +0.624
parity read check flag         +0.520       +0.624       +0.622
worst setup                    +0.096       +0.096       +0.096       +0.096
worst hold (shift, fast)       +0.022       +0.022       +0.022       +0.022
cells added, moved             346, 0       346, 0       347, 0
=============================  ===========  ===========  ===========  ===========

4 Checks that failed on the way
===============================

The first whole sign-off run of the base (stopped, then run again as run
20) showed three faults of the project's own files, none of the layout:

- ``crossings``: the new scan stitch ends chain 0 on
  ``u_apb_regs.prdata[28]`` and chain 1 on the APB reset synchronizer's
  second stage, and the entry for APB-domain chain ends named the old
  flops. It now names the new ones (commit 230be31).
- ``coverage`` and ``mutants``: the extra bench's sweep of STATUS reads
  around the run end read E+9 to E+1 at 6.45 ns, since its read lands at a
  fixed apb_pclk edge, and failed its own check that E-3 to E+1 were
  read. The beat now moves until the whole window is read (commit 1ec64d1).
- The own floorplan check failed slice 0's parity capture flop as
  unwired: the repair had put an inverter pair between ``A_DOUT[19]`` and
  the flop, and the check followed buffers only. It now follows inverter
  pairs, and a new damaged copy with a single inverter fails it (commit
  5e23611).

DRC, LVS, gate-level simulation and mutants were not run on this candidate
beyond the failures above; they ran in the whole sign-off runs of run 20.
