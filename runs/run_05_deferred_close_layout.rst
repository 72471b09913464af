..
   ===========================================================================
   run_05_deferred_close_layout.rst   layout of the deferred close netlist
   ===========================================================================

====================================
Run 05: layout of the deferred close
====================================

The RTL changed during run 04 (commit c22b82a: deferred close after a beat,
APB response flops on the synchronized reset). The new netlist has 80,598
cells and 15,096 flops, and its cell area at placement start fell by 2 %,
so the outline was derived again (2288.12 x 1716.09 um at 52 %, placement
started at 52.08 %). The layout was built with ``make NUM_CORES=8 layout``
and gave the same DEF and netlist as a build with 4 threads from an empty
build folder. The sign-off checks that read the layout were run again with
``--only``, without the function and deck checks.

The feed points of ``[power]`` were written again from this layout,
now only where a TopMetal1 strap reaches (141 a net)::

   PASS  rtl          6 of 6 items passed, 203 s
   PASS  ir           2 of 2 items passed, 668 s
   figures: ... power_mw=134.1 period_ns=7.14 setup_slack_ns=0.60978
   hold_slack_ns=0.047679 ...
   SIGNOFF FAIL hollyhock_xmisr (not signed off): 17 passed; failed: structure

The figures of runs 04 and 05 are compared below.

=====================================  ==============  ==============
Figure                                 Run 04          Run 05
=====================================  ==============  ==============
die (um)                               2305 x 1728     2288 x 1716
setup / hold slack, sign-off (ns)      +0.621/+0.038   +0.610/+0.048
setup / hold slack, flow (ns)          +0.815/+0.046   +0.666/+0.043
clock tree                             11 levels       12 levels
macro clock lead, extracted (ns)       0.24 to 0.35    0.19 to 0.39
global routing edges over capacity     0               0
detailed routing violations            0               0
standard cells after routing           92,718          92,764
cell area over row area                55.1 %          56.1 %
power, sign-off workload               135.3 mW        134.1 mW
static drop VDD / VSS (sign-off)       not judged      0.12 % / 0.17 %
rtl check                              failed          passed
=====================================  ==============  ==============

The structure check failed on the entries that the sign-off configuration
lacked (the two scan lockup latches and the unread ``apb_paddr[1:0]``), as in
run 04. With the ``[[allow]]`` and ``[[crossing]]`` entries since added to
the configuration, structure passes, and crossings fails on one entry that
matches nothing::

   PASS  structure    7 of 7 items passed, 35 s
   FAIL  crossings    6 of 7 items passed, 59 s
         fail other/u_apb_regs.*: u_cdc.*: matches no crossing that an
         earlier entry has not taken

The decks were run again on this layout with ``--only drc,lvs``. LVS
passed (10 of 10 items). The main DRC deck, its front-end, back-end and
well tables and five of the six parts of the extra rules ended with no
marker. The sixth part of the extra rules had not ended after 48 minutes
when the run was stopped from outside (exit 143), so DRC of this layout is
not complete. Run 04 passed all of DRC, the extra rules included, on a
layout from the same flow.

