..
   ===========================================================================
   run_27_deep_layout_and_parity.rst  derivative layout and its parity ECO
   ===========================================================================

=================================================
Run 27: derivative layout and its parity ECO
=================================================

The derivative was laid out again with the log macro 200 um down the band
(``LOG_BAND_GAP``, commit b44ccd9), and the parity ECO was run on the new
layout. The netlist, outline, macro rows, pins and grid are those of run 26.
The same layout was built twice from the same inputs and gave the same DEF
and GDS (digests equal), and so did run 26's.

1 Layout
========

The table compares the two layouts of the derivative with the base of
run 22. The derivative is timed at 7.14 ns, the base at 6.45 ns.

=================================  ===============  ===============  ===============
Figure                             Run 22 (base)    Run 26           Run 27
=================================  ===============  ===============  ===============
log macro                          under keep-out   top of band      200 um down
start utilization, check           51.99 %          51.83 %          51.82 %
overflow after global route        0                0                0
tightest global route tile         117 %            124 % (neck)     119 % (gap)
global route wirelength            5.98 m           7.95 m           7.96 m
setup after routing, flow          +0.445 ns        +0.513 ns        +0.756 ns
hold after routing, fast, flow     +0.058 ns        +0.056 ns        +0.044 ns
macro clock lead, slow             0.16-0.47 ns     0.20-0.39 ns     0.23-0.47 ns
cells after routing                79,564           83,744           82,160
spare islands and cells            142, 2,556       176, 3,168       178, 3,204
farthest register from an island   198.7 um         182.8 um         180.8 um
detailed routing violations        0                0                0
=================================  ===============  ===============  ===============

The picture of the final layout is ``runs/layout_deep.png``, the small
picture that ``make deep-layout`` writes as ``build/deep/6_final_small.png``.

.. image:: layout_deep.png
   :width: 420

With the neck gone the tightest tile moved to a column gap of slice 0's
row at (1368, 907) um, and the repairs needed 1,584 fewer cells. The
channels carry at most 317 nets across a cut against 874 horizontal tracks
(``make channel-load``), where the base carries 342. The floorplan check
passes, with every register within 200 um of an island::

   PASS  log macro u_log.u_log_macro.u_macro in the south band, flush east, pins up (MX, 221.42 um below slice 0's row for 220 um, 0.04 um from the east edge)
   NOTE  farthest register g_slice\[0\].u_slice.u_snapshot.g_buffer\[2\].planes\[208\]$_DFF_P_, 180.8 um from spare_i085
   PASS  utilization 51.82 % of 2838783 um2 left by macros, 10 10 um halos and the keep-out (52 +/- 1 %, 12076 cells that the flow added and 3204 spare cells left out)

2 Parity ECO
============

The ECO of the parity revision was first run, on the layout of run 26,
with the base's script generalized to find the store's shape by query. It
added 426 cells, over the budget of 400: each of the 16 write parity trees
of 18 gates was followed by a delay cell and a buffer, as in the base,
where the shortest input of a tree passes three gates and the SRAM's data
pin needs about 0.33 ns of hold at the fast corner. Without those 32 cells
the change is 394 cells, so the trees are now built balanced, with the
inputs beyond 16 paired first, so that every input passes four or five
gates and the tree's root drives the pin (``ECO_PARITY_WRITE_TREE``). On
run 26's layout that gave 394 cells added, 0 moved, a global-route hold
estimate of +0.070 ns, and equivalence with the patched RTL.

On this layout the ECO gave the result below. The frozen list changed
with the new repair buffers of the base, so the committed copy was
regenerated and the stage run again, which gave the same layout.

====================================  ===============  ===============
Figure                                Base, run 22     Derivative
====================================  ===============  ===============
cells added                           347              394
cells moved                           0                0
cells removed                         50               68
spare cells taken                     0                0
scan hand-overs                       6                10
setup after routing, flow             +0.446 ns        +0.758 ns
hold after routing, fast, flow        +0.058 ns        +0.064 ns
equivalence to the patched RTL        EQUIVALENT       EQUIVALENT
====================================  ===============  ===============

The base's ECO, run by the generalized script, gives the layout of release
1.4 (its digest is unchanged).
