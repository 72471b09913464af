..
   ===========================================================================
   run_01_first_synthesis.rst   first synthesis of the full-size RTL
   ===========================================================================

======================================
Run 01: first synthesis at K = 18
======================================

The full-size RTL (four slices, K = 18, two snapshot buffers a slice) was
synthesized against the slow corner with the layout flow's constraints, every
register kept (``make synth`` at commit 05c9cb9). Synthesis met the 7.14 ns
clock on its own estimate with 0.11 ns to spare.

The count is listed below.

============================================  ===========
Figure                                        Value
============================================  ===========
cells, buffers and ties included              73,285
cells without the 6,064 buffers and ties      67,208
flops                                         12,552
SRAM macros                                   13
planned size (specification's estimate)       31,000 placed
sign-off ceiling (1.5 x 62,000 logic cells)   93,000
============================================  ===========

The netlist holds about twice the planned cells. The flop count is close to
the plan (12,552 against 11,000), and the difference is in the combinational
logic of the slices: the per-channel index decode of the injection (32
channels against 18 planes), the two-way load and shift muxes of the
snapshot buffers, and the reduction tree and column selects of the
eliminator. The count stays within the sign-off ceiling, and the outline is
sized from it (run 02). K stays at 18: the cycle model's table in the
specification (section 4.3) shows 96% for the workload at K = 16 and a stall
of the paired case at K = 17.

Not done in this run: a size study per unit, and any area recovery.
