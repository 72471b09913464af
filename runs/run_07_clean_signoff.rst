..
   ===========================================================================
   run_07_clean_signoff.rst  whole sign-off run from a clean checkout
   ===========================================================================

======================================================
Run 07: sign-off of the base under the final limits
======================================================

After run 06 the locked limits changed in two ways. The outline became a
goal, ``die_area_um2`` at most 3,926,700 um2, and ``scan_clk`` with the
tester-pin budgets of 10 ns now bind the capture mode as well as shift.
Capture became a sign-off mode (``constraints/capture.sdc``), the crossing
entries name the func mode, the only one with two clocks, and the project's
own capture timing script was removed, since the command now makes that
check.

The run was made in a fresh clone of commit f718484 with an empty build
folder, by ``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``. The make
file rebuilt the layout from the sources, ran the floorplan check and the own
checks, and then one whole run of the sign-off command with DRC's extra
rules on and no waiver. The rebuilt ``6_final.def`` has the same SHA-256 as
run 06's, so the layout was reproduced bit for bit. The verdict lines were::

   check_floorplan: all checks passed
   own checks: 4 passed, 0 failed
   PASS  slack        51 of 51 items passed, 269 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_link_rate_pct=100 synth_cells=80519 die_area_um2=3.9266e+06
   power_mw=134.63 period_ns=7.14 setup_slack_ns=0.73729 hold_slack_ns=0.05483
   timed_endpoints=92914 exceptions=17
   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The figures of runs 06 and 07 are compared below.

=====================================  ================  ================
Figure                                 Run 06            Run 07
=====================================  ================  ================
sign-off modes                         func, shift       func, shift,
                                                         capture
setup / hold slack, func (ns)          +0.737/+0.055     +0.737/+0.055
setup / hold slack, capture (ns)       not timed         +18.851/+0.055
timed endpoints                        62,221            92,914
exceptions                             14                17
die area (goal 3,926,700 um2)          not a goal        3,926,620 um2
static drop VDD / VSS                  0.17 % / 0.12 %   0.17 % / 0.12 %
power on the workload                  134.6 mW          134.6 mW
own checks                             5 passed          4 passed (capture
                                                         timing moved to
                                                         sign-off)
=====================================  ================  ================

The three added exceptions and the endpoints come from the capture mode's
constraints, which hold the scan and reset pins by case analysis as shift
does. Capture hold is set by the same path as func hold, because the core
domain's timing does not change with the mode, and the paths between the two
domains, which capture clocks together, have hold slack to spare.

The worst paths below were written by ``make worst-paths`` from this run's
layout and parasitics. Every slack agrees with the command's own reports
within 3 ps. Setup is limited by logic in the unknown allocation's path into
the MISR planes, not by the SRAM read, and the log macro's read comes next.
The hold figure of +0.055 ns is set by the SRAM data-in hold of slice 0's
first macro, bit 2. A change that makes that data path 55 ps faster, or
clocks that macro 55 ps later against its write-data flop, fails hold, and
the same path has 6.38 ns of setup slack for a hold cell.

Not checked: the static drop with the chip's real feed, since the feed
points assume TopMetal2 straps every 200 um a net. The floorplan check of
this commit had no parity flop section yet; the later check, with it, passes
on this run's placed DEF (24 of 24 flops, wired to bit K+1).

.. include:: run_07_worst_paths.inc
