..
   ===========================================================================
   integration.rst        notes for chip integration
   ===========================================================================

===================================
Hollyhock-XMISR integration notes
===================================

1 Views
=======

``make layout`` builds the views below in ``build/flow/``. They are not
committed.

=====================  ========================================================
View                   File
=====================  ========================================================
GDS                    ``6_final.gds``, SRAM macros merged
netlist                ``6_final.v``, with scan stitched
parasitics             ``6_final.spef``; the sign-off run extracts its own per
                       corner
constraints            ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
DEF                    ``6_final.def``
=====================  ========================================================

2 Block boundary
================

The die is 2288.12 x 1716.09 um. The chip's fuse bank takes the 260 x 260 um
square at the northeast corner, where the block draws nothing on Metal1 to
Metal4. The block routes signals on Metal1 to Metal5, and TopMetal2 is left
to the chip: the block has no shape on it.

The channel link (``chan_*``) and ``chan_ready`` are on the south edge, slice
s's bits centred under the s-th quarter of the edge. The clocks, resets, APB,
result and scan ports are on the west edge.

3 Power
=======

The supply pins are the TopMetal1 straps of VDD and VSS, 4 um wide at a
pitch of 151.2 um a net. The block's static drop was computed with the chip
feeding it where TopMetal2 straps, 200 um apart a net, cross these straps.
A coarser feed raises the drop: keep the TopMetal2 pitch at 200 um or finer
over the block, or budget the difference, since the drops of the levels add.

4 Timing budgets
================

The port budgets below are those of the sign-off limits, counted from the
mean clock arrival at the block's registers.

==========================  ===========  ============  ========================
Ports                       Clock        Delay         Load or driver
==========================  ===========  ============  ========================
chan_*  (inputs)            core_clk     3.6 ns in     sg13g2_buf_4
chan_ready                  core_clk     3.9 ns out    20 fF
result_pass, _fail, _done   core_clk     2.5 ns out    10 fF
apb_*                       apb_clk      8 ns in,      sg13g2_buf_4, 10 fF
                                         9 ns out
every port in shift         scan_clk     10 ns         as above
==========================  ===========  ============  ========================

core_clk and apb_pclk are asynchronous. The resets are asynchronous inputs,
and each is released inside the block through its own synchronizer.

5 Test
======

Every flop is a scan flop, in eight chains from ``scan_in[i]`` to
``scan_out[i]``, balanced within one flop. Shift is ``scan_mode = 1``,
``scan_en = 1`` at 25 MHz on ``core_clk``; capture is ``scan_mode = 1``,
``scan_en = 0``. In ``scan_mode`` the APB domain runs on ``core_clk`` and the
domain resets follow the reset pins. Lockup latches stand where a chain
passes from the core domain to the APB domain.

The BIST ports of the 13 SRAM macros are tied off inside the block
(A_BIST_EN = 0), and A_DLY is tied to 1. The memories are tested only through
the function.
