..
   ===========================================================================
   run_16_new_outline.rst  outline at 52 % with shared macro ties
   ===========================================================================

===============================================
Run 16: outline at 52 % with shared macro ties
===============================================

Release 1.1 kept the outline of release 1.0 (2288.12 x 1716.09 um) around
smaller logic, which started at 48.55 % of the free area against 52 +/- 1 %.
Two changes of the flow come first. A placement hook (``flow/tie_share.tcl``)
gives one tie cell to up to eight tied pins of one value on a macro, where
the repair after global placement had given every tied macro pin a cell of
its own::

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1453, moved 47, ...
   tie_share: 26 macro pin groups by value, 219 tie cells serve them, 1355 removed

The outline step (``make outline``) now counts the cell area at placement
start as the flow makes it: no buffers of synthesis, ties at eight pins a
cell, and the scan enable tree at one buffer for every eight scan flops. For
the netlist of the release 1.1 freeze it gives 1,452,122 um2 of cells and a
die of 2223.64 x 1667.73 um (3.708 mm2), against the cap of 3,750,000 um2.
The macro rows, keep-out, pins and grid are placed by the same scripts from
the new outline. The layout was built with ``make layout NUM_CORES=8``.

1 Placement and global routing
==============================

The floorplan check reads 51.89 % at the start of placement. The worst setup
path after placement, with ideal clocks, runs from ``scan_mode`` through the
reset select to the basis valid flops (+0.109 ns), which the flow times
because it leaves the scan controls free. The basis loop reads 4.776 ns
against 4.402 ns in run 14, and the store and log SRAM reads +0.596 and
+0.395 ns. The drop after placement, at the fast corner without a workload,
is 0.92 % on VDD and 0.78 % on VSS, from hot spots up to 12.2 mV.

Global routing ended with no edge over capacity::

   Total          3729333        823242           22.07%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1742.4, 1296.0) (1771.2, 1324.8) um: 115% of what detailed routing can fill; 0.3% of the die is above 100%.

The tightest area lies just west of the log macro's southwest corner, where
the log's pins are reached. Run 14 had its tightest area of 116 % at one
mouth of channel A. The placer used the spine for slice 2's front end, and
the regions came to similar densities (floorplan check, every placed cell
counted): band 55.7 %, channel A 59.8 %, channel B 53.1 %, spine 54.3 %.

2 Routed layout and checks
==========================

Detailed routing ended with no violation. The sign-off command was run on
the routed design with ``--only`` and its own output folder, and the own
checks with ``make own-checks`` (scan shift through all eight chains,
four-state outputs, TopMetal2, clock report), which passed.

Two sign-off checks failed at first, both on files of the configuration
rather than the layout:

- ``crossings``: the chain that ends in the APB domain now ends on the
  acknowledge synchronizer's second stage, which the entry for APB-domain
  chain ends did not name, while one of its names matched nothing::

     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc.u_acknowledge_sync.stage2 (apb_clk) to scan_out[1] (core_clk).

  The entry now names that flop in both configurations, and the check passed
  (9 of 9).
- ``ir``: the feed points were still those of the old die::

     error drop/VDD: power.sources: ['TopMetal1', 1106.28, 1700.0] lies on no wire of VDD

  ``signoff/hollyhock_xmisr.power.toml`` was written again from the final
  stage's ``reports/power_sources.toml`` (244 points), and the check passed
  at 1.44 mV (0.12 %).

The parity ECO (``make parity-layout``) then stopped on the new base::

   Error: eco_parity.tcl, 377 eco: g_slice\[2\].u_slice.u_store.write_parity\[0\]$_DFF_P_ drives a port

That spare write flop now ends scan chain 1. The ECO hands the chain end to
the flop before it, by moving the input of the path to ``scan_out[1]`` onto
the removed flop's scan input, and the ECO ran: 346 cells added, 48
removed, none moved. Its list of removed cells and added flags differs from
the one of release 1.1 and was written again into
``signoff/hollyhock_xmisr_parity.frozen.toml``.

3 Before and after
==================

The figures of run 14 (release 1.1) and run 16 are listed below, from the
sign-off checks at the slow and fast corners and the power check at the
typical corner unless noted.

====================================  ========================  ========================
Figure                                Run 14                    Run 16
====================================  ========================  ========================
die                                   2288.12 x 1716.09 um      2223.64 x 1667.73 um
die area                              3,926,620 um2             3,708,431 um2
starting utilization                  48.55 %                   51.89 %
routed wire length                    6,035,710 um              6,013,754 um
global routing overflow               0                         0
global routing usage (flow)           20.73 %                   22.07 %
worst setup slack, slow               +0.321 ns                 +0.538 ns
worst hold slack, fast (func)         +0.048 ns                 +0.040 ns
worst hold slack, fast (shift)        +0.048 ns or more         +0.008 ns
power on the workload                 91.83 mW                  91.94 mW
static drop (sign-off)                0.19 % VDD, 0.22 % VSS    0.12 %
standard cells after routing          78,063                    77,659
tie cells                             3,418                     2,063
hold buffers                          649                       994
====================================  ========================  ========================

The tie cells fell by 1,355 as planned, but the total by only 404. The tree
stage found 1,025 hold misses where run 14 found 539, and global routing
added 772 buffers in its repair, so hold and repair buffers took back most
of the saving. The worst setup path is again the drain's write data into a
store macro (``drain_pending[1]`` to ``macro_data[15]`` of slice 1,
+0.538 ns). The worst hold path in shift is an APB data input into a golden
value register (``apb_pwdata[17]``, +0.008 ns at the fast corner), and in
func a store macro's ``A_DIN[12]`` (+0.040 ns).

4 Not run
=========

DRC, LVS, gate-level simulation and mutants were not run on this candidate;
they ran in the whole sign-off runs of run 17.
