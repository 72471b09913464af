..
   ===========================================================================
   run_02_trial_placement.rst   trial floorplan and placement
   ===========================================================================

=================================
Run 02: trial floorplan and place
=================================

The floorplan of specification section 7 was placed at 140 MHz with scan
flops swapped in and eight chains stitched (``make place NUM_CORES=4`` at
commit 05c9cb9). It answers review finding R5 (the macro field) and R9 (the
eliminator loop).

The outline is a 4:3 die of 2176.24 x 1632.18 um. The cell area at placement
start (flops as scan flops) is 1,370,380 um2, and the macros with 10 um halos
and the 260 x 260 um keep-out take 834,811 um2, so 52% utilization leaves a
free area of 2,635,346 um2. The measured utilization at placement start was
52.07%.

.. image:: trial_placement.png
   :width: 480

The placed figures at the slow corner with 5% OCV and 0.21 ns uncertainty,
ideal clocks, are listed below.

==========================================  ===========
Path or figure                              Slack
==========================================  ===========
worst setup / total negative slack          +0.284 ns / 0
eliminator basis loop (R9)                  +3.650 ns
store SRAM read into the capture flops      +0.760 ns
log SRAM read (worst path)                  +0.284 ns
link input                                  +0.876 ns
static drop VDD / VSS (fast corner)         0.56% / 1.06%
==========================================  ===========

A trial global route without a clock tree used 27.9% of the routing
resources, with 141 tracks over the derated capacity on 84 edges and free
tracks left on each. The first placement showed 193 such edges at the mouths
of the 40 um gaps between the store macros, and soft blockages in the gaps cut
them to 84. Fences on the front ends cost 1.9 ns of slack and were dropped;
the placer pulls the front ends of slices 1 and 3 toward their channels in
the spine. The placed netlist was proved equal to the RTL with scan_en held
low.

Not checked here: clock tree, hold (-0.23 ns with ideal clocks), detailed
routing.
