..
   ===========================================================================
   run_20_signoff_155mhz.rst  whole sign-off runs at 6.45 ns
   ===========================================================================

======================================
Run 20: whole sign-off runs at 6.45 ns
======================================

The layouts of run 19, with the configuration of commit 87359e2, were
judged by a whole sign-off run of each revision, each with its own output
folder and ``--record``, which wrote ``runs/signoff.csv``::

   signoff run signoff/hollyhock_xmisr.toml --record -j 8 --out ...
   signoff run signoff/hollyhock_xmisr_parity.toml --record -j 6 --out ...

The base run was started once before the fixes of run 19's section 4 and
stopped when its crossings, coverage and mutant checks had failed, and the
parity run once before the row-bit fix, stopped when its equivalence had
failed. Both were then run again from the start on the final layouts, whose
digests are in ``runs/layout_digests.txt``.

1 Verdicts
==========

The verdicts are listed below::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: rebuilt, levels, faults, record

DRC ran with the kit's extra rules (862 rules, 3,512 s on the base and
3,511 s on the parity revision) and found no marker. Density was not
checked, and the GDS has no fill. The mutant check met its bars on the
default draw with the locked bench at 6.45 ns (base 27 of 30 and 20 of 20;
parity 27 of 30 and 20 of 20), with the same three survivors on the base as release 1.2
(verification summary, section 2). Coverage is 100 % of lines and branches,
and the bench passed on the RTL and on the synthesized and final netlists
from three random starts and from all ones (gate-level simulation, 24 of 24
on the base, 22 of 22 on the parity revision). The power check ran the
workload with core_clk at 6.45 ns and signed it off against the func mode's
6.45 ns.

2 Figures
=========

The main figures of release 1.2 (run 17, 7.14 ns) and release 1.3 (run 20,
6.45 ns) are listed below.

====================================  ==============  ==============  ==============  ==============
Figure                                Base, 1.2       Base, 1.3       Parity, 1.2     Parity, 1.3
====================================  ==============  ==============  ==============  ==============
core_clk period                       7.14 ns         6.45 ns         7.14 ns         6.45 ns
worst setup slack, slow               +0.538 ns       +0.096 ns       +0.239 ns       +0.096 ns
setup slack at 7.14 ns                +0.538 ns       +0.786 ns       +0.239 ns       +0.786 ns
worst hold slack, fast                +0.008 ns       +0.022 ns       +0.009 ns       +0.022 ns
power on the workload                 91.94 mW        101.22 mW       92.31 mW        101.59 mW
static drop                           0.12 %          0.18 % VSS      0.12 %          0.19 % VSS
routed wire length                    6,013,754 um    5,923,839 um    6,061,728 um    5,970,146 um
standard cells after routing          77,659          77,076          77,957          77,376
synthesized cells                     66,581          66,749          (patched RTL)   (patched RTL)
global routing overflow               0               0               0               0
DRC markers                           0               0               0               0
====================================  ==============  ==============  ==============  ==============

The setup slack at 7.14 ns was timed by ``make slack-at-period`` on each
run's layout and parasitics. Every core_clk path and bound gains exactly
the 0.69 ns of the longer period, so the layouts have more margin at the
required 140 MHz than those of release 1.2. The worst setup path of both
revisions is the drain's write data into slice 3's store macro data flops.
The worst hold path is an APB data input into a golden value register in
shift and capture (+0.022 ns at the fast corner), and a link input in func
(+0.053 ns).

The worst paths of the base, timed again by ``make worst-paths`` from the
run's layout and parasitics and held to the command's reports within 3 ps,
are listed below, with the SRAM, wire and logic shares of each and the
worst path of every group.

.. include:: run_20_worst_paths.inc

3 Power by unit
===============

The power table of the base (``make power-table`` on this run) is listed
below, in mW at 155 MHz at the typical corner.

=====================  ==========  ===============  =========  =============  ======  ======
Unit                   Clock tree  Flop clock pins  Flop data  Combinational  Macros  Total
=====================  ==========  ===============  =========  =============  ======  ======
u_misr (4 slices)      8.19        8.75             1.67       3.64           0.00    22.26
u_xalloc (4 slices)    2.94        7.25             1.37       1.27           0.00    12.83
u_snapshot (4 slices)  0.36        0.47             3.62       0.02           0.00    4.47
u_store (4 slices)     3.10        6.93             1.17       2.50           27.70   41.40
u_elim (4 slices)      1.43        2.41             0.91       1.11           0.00    5.86
u_accum (4 slices)     0.57        1.34             0.51       0.22           0.00    2.63
u_link_rx              1.11        1.92             1.06       0.40           0.00    4.49
log, run control,      0.35        1.25             0.00       0.07           0.05    1.73
APB, crossings
clock root             5.54        0.00             0.00       0.00           0.00    5.54
total                  23.59       30.33            10.31      9.24           27.75   101.22
=====================  ==========  ===============  =========  =============  ======  ======

Against release 1.2 (91.94 mW) the total grows by 10.1 %, less than the
clock ratio of 10.7 %. The store's share grows from 39.8 to 40.9 %: its
macros follow the clock (25.0 to 27.7 mW), and its other cells grow by 18 %
(11.6 to 13.7 mW), where synthesis for 6.45 ns gives the store unit 88 more
cells. The snapshot buffers grow by 11.8 %, and every other unit by less
than the clock ratio. Release 1.2's table by kind was not kept, so the
store's growth is not divided further.

4 Not run
=========

The extra bench's mutant (slice 3's log entry left out of the run end) was
not run again at 6.45 ns. Density rules were not checked.
