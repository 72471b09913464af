..
   ===========================================================================
   run_26_deep_first_layout.rst  first layout of the deep-store derivative
   ===========================================================================

===================================================
Run 26: first layout of the deep-store derivative
===================================================

The derivative (block specification, section 13) was synthesized, given an
outline and laid out at 7.14 ns from the derivative's sources with ``make
deep-outline`` and ``make deep-layout NUM_CORES=8``, at the content of
commit 821d6ed. Its RTL is the base's with revision B's patches and the
derivative's package and store. Its floorplan is the base's, built by the
same scripts, with rows of four macros and the log macro at the top of the
south band, flush east.

1 Synthesis and outline
=======================

Synthesis gave 67,471 cells (15,453 flops) against 66,762 (15,180) for the
base at 6.45 ns. The outline step derived the die from that netlist::

   cell area at placement start                  1475300 um2
   free area at 52.0 %                           2837114 um2
   macros, halos and keep-out in the core        1072456 um2
   die (4:3)                                     2308.84 x 1731.63 um
   utilization of the free area                    51.97 %
   spine between store block and log macro         492.1 um

The die is 3.998 mm2 against the budget of 4.15 mm2. A log macro under the
keep-out, as in the base, would have left 65 um between its halo and the
store block's, so the plan put it at the top of the band.

2 Placement and global routing
==============================

The layout was judged at placement and global route against run 22, the
base's layout at 6.45 ns. The table gives the figures of the flow's own
reports. The derivative is timed at 7.14 ns, the base at 6.45 ns.

=================================  ================  ================
Figure                             Run 22 (base)     Run 26
=================================  ================  ================
start utilization, check           51.99 %           51.83 %
worst setup at placement, ideal    -1.032 ns         +0.191 ns
basis loop at placement            4.309 ns          4.689 ns
store SRAM read at placement       +0.374 ns         +0.344 ns
link input at placement            -0.134 ns         +0.491 ns
overflow after global route        0                 0
tightest global route tile         117 %             124 %
global route wirelength            5.98 m            7.95 m
setup after routing, flow          +0.445 ns         +0.513 ns
hold after routing, fast, flow     +0.058 ns         +0.056 ns
cells after routing                79,564            83,744
detailed routing violations        0                 0
=================================  ================  ================

The worst path at placement is the core reset synchronizer's recovery path,
which the tree stage repairs, as in the base. The tightest tile lies at
(1800, 835) um, in the neck between the east end of slice 0's row and the
log macro's north-west corner, which every net from the band into the
spine passes. The picture of the placed design showed slice 1's and slice
3's front ends pulled east to the spine and the band's east end.

3 Sign-off checks
=================

``signoff run`` with every layout, logic and timing check but DRC and LVS
passed 19 of 19 checks on the routed layout::

   figures: ... period_ns=7.14 setup_slack_ns=0.24353 hold_slack_ns=0.049251 timed_endpoints=95886

The worst setup path is the drain write data of slice 0 into the pin flop
of macro 1 (+0.244 ns), whose 32:1 select and repeaters take 6.15 ns. The
least hold slack is a macro data input of slice 1 at the fast corner
(+0.049 ns). A separate DRC and LVS run was stopped unfinished when the
layout was replaced (section 4), so this layout's DRC was not judged.

4 Decision
==========

The independent review of the derivative's plan (design review D2) showed
the neck of section 2 from the plan alone: the log macro's band site left
55 um between halos for the drains of all four slices, the run control
traffic and the trunks, less than the spine beside a log under the
keep-out would have left. The layout confirmed it as the tightest tile. The
log macro was moved 200 um down the band (run 27).
