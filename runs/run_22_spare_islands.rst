..
   ===========================================================================
   run_22_spare_islands.rst  base layout with spare cell islands
   ===========================================================================

=============================================
Run 22: base layout with spare cell islands
=============================================

The base was laid out again at 6.45 ns with the spare islands of
specification section 8.5, in the release 1.2 outline with the same macro
rows, pins, pin order, keep-out and grid, built by the same scripts, with
``make layout NUM_CORES=8`` at commit 049a934. The RTL and its synthesis are
those of release 1.3 (66,749 cells).

1 Islands
=========

The spare step ran at the end of global placement, after the chains were
stitched::

   spares: 142 islands (register_file 9, run_control 15, log_writer 9, store_read 39, grid 65, reach 5), 2556 cells, 35297 um2

The first two attempts stopped in the flow. The hook is sourced inside a
procedure, so the script's shared values had to be global, and the halo
setting of the floorplan stage is not passed to placement, so the spare
step has a setting of its own (``SPARE_HALO``). The third stopped in the
placement check, which failed on 142 unclocked register pins. Those are the
spare flops' clock pins, tied low by design, and the check now allows
exactly those. The floorplan check passes on the placed design::

   PASS  142 spare islands of 2556 cells (flop 142, mux2 284, xor2 284, buf 142, nand2 284, nor2 284, inv 284, aoi21 142, oai21 142, tie 568)
   PASS  every register within 200 um of an island (0 of 15180 beyond)
   NOTE  farthest register g_slice\[2\].u_slice.u_store.tag_log_point\[18\]$_DFFE_PP_, 198.7 um from spare_i111
   PASS  utilization 51.99 % of 2792583 um2 ... (52 +/- 1 %, 11689 cells that the flow added and 2556 spare cells left out)
   NOTE  spare cells 35297 um2 in 142 islands, another 1.26 % of the free area
   PASS  142 spare flops are outside the chains, as planned

2 Placement and global routing
==============================

The layout was judged against run 19 at placement and at global route.

=================================  ================  ================
Figure                             Run 19            Run 22
=================================  ================  ================
start utilization, own cells       51.99 %           51.99 %
worst setup at placement, ideal    -1.032 ns         -1.032 ns
basis loop at placement            4.283 ns          4.309 ns
store SRAM read at placement       +0.378 ns         +0.374 ns
link input at placement            -0.141 ns         -0.134 ns
failing endpoints before repair    460               359
overflow after global route        0                 0
tightest global route tile         118 %             117 %
cell area over row area, final     57.1 %            58.4 %
cells after routing                77,076            79,564 (2,556 spare)
detailed routing violations        0                 0
=================================  ================  ================

The worst path at placement is again the core reset synchronizer's
recovery path, which the tree stage repairs. Channel A rose from 58.9 % to
60.7 % and the band from 56.5 % to 57.7 %, every cell counted. The
static drop after placement is 0.73 % on VDD and 0.57 % on VSS, within the
block's 1.5 %.

3 Sign-off timing
=================

``signoff run --only timing`` on the routed base passed all eight checks::

   figures: period_ns=6.45 setup_slack_ns=0.28949 hold_slack_ns=0.011949 timed_endpoints=93871

The worst setup path is now a plane gate enable of slice 0 (+0.289 ns).
The drain write data into the macro data flops, the worst path of run 20
(+0.096 ns), has more slack in this placement. The least hold slack is the
path of run 20, ``apb_pwdata[20]`` into a golden value register in shift at
the fast corner, now +0.012 ns against +0.022 ns. No hold setting was
changed. The register file's islands moved its registers, and the input
wire lost 10 ps of hold delay. The least func hold is +0.056 ns (+0.053 ns
in run 20).

4 Parity ECO on the new base
============================

The parity ECO ran unchanged on the new base with ``make parity-layout``:
347 cells added, 0 moved, 50 removed, the four flags on leaves with a free
fanout, and no spare taken. Its generated frozen list named the new repair
buffers of the base, so the committed copy was regenerated and the stage
run again, which gave the same layout.
