..
   ===========================================================================
   run_30_revision_b_five_masks.rst  revision B in the lower masks
   ===========================================================================

=============================================
Run 30: revision B in the lower masks
=============================================

Revision B was made again on the routed base of run 22 and on its parity
revision, with the same RTL patch, bench patch, spares and map as run 23,
so that the change holds Via3, Metal4, Via4 and Metal5. In run 23 the
router joined each new branch to the nearest wire of its net, on Metal4 or
Metal5 where the net ran there, and the change used nine masks. The
method of this run holds the existing wiring outside the router's reach:
the new wires are routed in a session read from the patched DEF, in which
every wire with a shape on a held mask is special wiring, and they are then
spliced into the patched DEF (``flow/eco_revb_route.tcl``,
``flow/def_splice.py`` and ``flow/eco_revb_final.tcl``, commit b4763fa).

1 Trials of the routing session
===============================

The routing session was tried on the base several times before it held.
Each trial below was judged by the final stage's checks of the spliced
wires and by sign-off's frozen check.

====  ================================================  ==================================================
Try   Routing session                                   Result
====  ================================================  ==================================================
1     every old wire held, old pins of a gaining net    the router found no way into 32 pins, the old
      set aside but the one its branch starts from      pins that branches start from among them, and
                                                        stopped (DRT-0073)
2     as 1, the via on the start pin left regular       the router entered the start pin with a via of
                                                        its own beside the old one: 2 cut shorts
                                                        (``check_drc``) and 7 joints by metal alone
                                                        (``check_wiring``)
3     nets within Metal1 to Metal3 left movable; the    16 faults on ``written[26]``: its branch ended
      branch starts at a pin of the via's Metal3 box    45 nm off the via's centre, so the branch was
                                                        joined by metal alone and read as floating
4     the start pin one wire width square on the via's  one overlap on ``written[18]``, whose branch ran
      centre, on Metal2 or Metal3                       along its old Metal2 wire
5     as 4, and the splice keeps only the part of a     0 wiring faults, 0 rule violations, 0 antenna
      new wire beyond an old one of its net             violations; frozen 15 of 15
====  ================================================  ==================================================

The routing session itself ends with violations that it cannot mend,
because all of them are between held shapes: on base B, 142 shorts and
142 minimum-area faults of the Via1s of branched nets on their old pins,
which leave the net for the session, 10 spacings of those vias, and 4
faults of 5 nm patches of held nets on Metal3, which count as rectangles of
their own once held. None involves a new wire or a net routed whole. The
session's report is therefore not the criterion. The spliced database is,
and it is checked clean.

The held wires are written as special wires by their centre line, so a
patch that is odd in both directions could not be written (ODB-0465). It
first grew by one database unit, which put 966 shapes off the grid, and now
grows by one step of the manufacturing grid. The splice checks that the
new wires of a branched net end on its via, and a copy of the branch list
with that point moved by 45 nm fails it::

   def_splice: the new wires of u_log.written\[26\] do not end at (739025, 103785) on Metal3, where its old wire is

Sign-off's frozen check on the fifth trial's layouts, with the new list
of held masks::

   PASS  frozen       15 of 15 items passed, 118 s
           note: clock_tree: frozen.except allows 1 changes

Metal1 was tried as a held mask too. It fails, because every new
connection to a cell pin takes a Via1, whose Metal1 enclosure counts as a
change of Metal1::

   FAIL  frozen       15 of 16 items passed, 123 s
           fail layer/Metal1: 165 changes: _000630_ (Via1_YY new at 740.16 131.425), _000636_ (Via1_XY new at 747.355 96.335), ...

The spares' outputs are open in the base layers, so no change that takes a
spare can hold Metal1 or Via1, however its ties are routed.

The splice's comparison of every net on the held masks fails on release
1.4's revision B, rebuilt bit for bit from 53475d8 for this comparison::

   def_splice: 49 nets of .../revb/6_final.def differ from the base on Cont, Metal4, Metal5, TopMetal1, TopMetal2, TopVia1, TopVia2, Via3, Via4

2 Result
========

The table compares run 24 (release 1.4's layouts, with the figures of its
sign-off runs and of the rebuilt layouts) with this run. The wire and vias
by layer are the change against the base's DEF (``def_splice.py``), and
the endpoint slack is that of ``make eco-endpoints`` on each run's
layout and parasitics, worst over the three modes.

=============================================  ==================  ==================  ==================  ==================
Figure                                         Run 24 base B       Run 30 base B       Run 24 parity B     Run 30 parity B
=============================================  ==================  ==================  ==================  ==================
masks changed                                  9: Metal1 to        5: Metal1, Via1,    9                   5
                                               Metal5, Via1 to     Metal2, Via2,
                                               Via4                Metal3
spares taken, cells added, moved, removed      66, 0, 0, 0         66, 0, 0, 0         66, 0, 0, 0         66, 0, 0, 0
nets taken up and routed again                 38                  38                  38                  38
old nets that gain pins                        39, joined at the   23 branched from a  39                  24 branched, 15
                                               nearest wire        via, 16 within                          within the masks
                                                                   the masks
other nets moved to make way                   3                   109                 4                   113
Metal1 wire added                              17.9 um             0                   17.9 um             0
Metal2 wire added                              1,453.7 um          5,008.7 um          1,357.0 um          4,877.7 um
Metal3 wire added                              4,503.1 um          6,048.8 um          4,708.6 um          6,102.7 um
Metal4 wire added                              3,275.2 um          0                   2,753.3 um          0
Metal5 wire added                              1,332.8 um          0                   1,215.2 um          0
Via1, Via2, Via3, Via4 added                   45, 181, 133, 38    59, 389, 0, 0       45, 177, 120, 32    59, 392, 0, 0
longest branch                                 not measured        379.8 um            not measured        379.0 um
response error flop D, setup (slow, func)      +0.657 ns           +0.463 ns           +0.636 ns           +0.429 ns
response error flop D, hold (fast)             +0.512 ns           +0.578 ns           +0.538 ns           +0.597 ns
held flop D, setup (slow, func)                +2.056 ns           +1.659 ns           +2.022 ns           +1.650 ns
held flop D, hold (fast)                       +0.295 ns           +0.317 ns           +0.295 ns           +0.317 ns
scan input at the splice, hold (fast)          +0.317 ns           +0.324 ns           +0.360 ns           +0.324 ns
worst setup of the design (slow, 6.45 ns)      +0.288 ns           +0.287 ns           +0.285 ns           +0.284 ns
worst hold of the design (fast, shift)         +0.012 ns           +0.012 ns           +0.012 ns           +0.012 ns
power on the workload                          100.7 mW            100.67 mW           101.0 mW            101.04 mW
router and antenna violations                  0, 0                0, 0                0, 0                0, 0
frozen items                                   11 of 11            15 of 15            11 of 11            15 of 15
=============================================  ==================  ==================  ==================  ==================

Every branch runs on Metal2 and Metal3 from the nearest via of its net that
comes down to Metal3. The source nets that run on Metal4 and Metal5 above
the log writer come down only far from some of the spares, so the longest
branches (``written[26]`` and ``written[25]``, 380 and 377 um) reach run
control's islands from the log writer, and the new wire is 11.06 mm against
10.58 mm in run 23. The slack of the response error flop falls by 0.19 ns
on the longer way of the answer's inputs and stays positive, and the
design's worst paths are those of the base, away from the change.

The router moved 109 nets on Metal2 and Metal3 (113 on parity B) to make
way around the log writer and run control, against 3 in run 23. Seven tie
nets of the spares lose every load but their tie cell and keep no wire in
either run; they are left out of the count.

In parity B the held flop now goes into chain 4 after ``planes[259]``,
317.6 um away, where run 23 put it into chain 5 after ``log_entry[0]``,
283.3 um away. The scan wire at that point (``log_entry[0]``) runs on
Metal4 and Metal5 and would lose a pin, and a net that loses a pin must lie
within the masks. Both chains had 1,896 flops, so the chains still end at
1,897 and 1,896. Base B splices as before.

Both layouts then passed every check of the sign-off command, with DRC's
extra rules (about 53 minutes of the run) and no waiver::

   SIGNOFF PASS hollyhock_xmisr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity_b: 31 passed; not applicable: rebuilt, levels, faults

Both final netlists are proved equivalent to the patched RTL by the
project's own equivalence step too (``make revb-equiv``,
``make parity-b-equiv``: EQUIVALENT). The layouts were built twice from the
same inputs and gave the same DEF and GDS, whose digests are now in
``runs/layout_digests.txt``; the four other layouts are unchanged.
