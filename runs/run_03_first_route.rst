..
   ===========================================================================
   run_03_first_route.rst   first routed layout of the trial placement
   ===========================================================================

===========================
Run 03: first routed layout
===========================

The clock tree, routing and final stages were added to the flow and run on
the placed design of run 02 (two snapshot buffers a slice, die 2176.24 x
1632.18 um), followed by the timing checks of sign-off (slack, electrical,
clocks, sdc, constrained, exceptions, parasitics and corners).

The tree builder was tried on the placed design before the settings were
fixed. Each tree had seven sinks a leaf and a skew bound of 0.15 ns (0.12 ns
for the last), with the macros off the clock.

=======================================  ======  ==============  ========
Buffers and distance                     Levels  Latency (ns)    Skew
=======================================  ======  ==============  ========
all buffers, 151 um (least taken)        39      2.95 to 3.13    182 ps
all buffers, no distance                 13      1.46 to 1.70    242 ps
buf_4 to buf_16, no distance             11      1.88 to 2.00    120 ps
buf_4 to buf_16, 400 um                  16      2.19 to 2.31    122 ps
buf_4 to buf_16, 800 um                  10      1.61 to 1.71    101 ps
buf_8 and buf_16, no distance            10      1.71 to 1.80    92 ps
=======================================  ======  ==============  ========

The last set was kept, with the distance at 800 um. The clock tree stage
took 18 s, global routing with repair 20 s and detailed routing 6 s, which
ended with no violation after 179 antenna faults were mended by 167 jumpers
and 48 diodes. Global routing at the placement's reserve of 0.3 left 153
tracks over on 91 edges, all with free tracks.

Sign-off timing failed two checks::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1014 of 84229 loaded nets have no or partial
         parasitics (unrouted or open?): scan_en_tree_0_1000, ...
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 7 ports meet logic with no buffer or pad between:
         scan_in[5], scan_in[7], scan_out[0], scan_out[1], scan_out[2] and 2 more

The nets of the scan_en tree were routed, but each had the name of the
buffer that drives it, and the name map of a parasitics file holds nets and
instances in one space. The stitching now names the nets
``scan_en_branch_*``. The placer buffers the ports before the chains are
stitched, so the scan ports that the stitching joins to flops had no
buffer. ``scan_ports.tcl`` now gives each of them an ``sg13g2_buf_4`` beside
its pin. Both checks passed on the next layout (run 04).

==================================  ==========  ==========
Figure (sign-off)                   Run 03      Run 04
==================================  ==========  ==========
setup slack                         +0.237 ns   +0.621 ns
hold slack                          +0.049 ns   +0.038 ns
nets without parasitics             1014        0
scan ports without a buffer         7           0
==================================  ==========  ==========

The macros were hung on the nearest taps in this run, which gave leads of
0.02 to 0.43 ns. Run 04 tries each tap with its wire and with a buffer.
Not checked here: DRC, LVS, drop and power.
