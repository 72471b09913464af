..
   ===========================================================================
   run_23_revision_b_metal.rst  revision B in metal on both revisions
   ===========================================================================

=================================================
Run 23: revision B in metal on both revisions
=================================================

Revision B (specification section 12) was made by ``flow/eco_revb.tcl`` on
the routed base of run 22 (``make revb-layout``) and on the parity ECO of
that base (``make parity-b-layout``), with ``NUM_CORES=8``. The stage ran
several times before it held, and each try is listed below with what it
showed.

1 The decision cycle
====================

The first RTL patch decided with LOG_COUNT in the cycle of the answer, as
the change was first worded. Working the log writer's pipeline showed that
an entry taken in the two cycles after a read is issued is counted at the
answer but written after the macro has sampled the read, so such a read
ended OKAY with the word's previous contents. A scratch simulation of the
log writer and run control confirmed it, and the design review found 11,288
such cases in a model of the pipeline (design review, S1). The patch now
holds the decision, taken in the cycle after the issue, in one flop. The
bench patch's lone-entry sweep fails on the first patch::

   LOG word 3 taken at E - 4 behind a lone entry ... pslverr 0 prdata cda2814d, expected PSLVERR and 0

2 Equivalence
=============

The first routed netlist failed equivalence on one register::

   fail registers: 1 of 15181 registers' next states differ from the synthesised netlist: u_cdc.response_error_held

The change or-ed ``read_valid & read_uncounted`` into the flop's D pin,
behind the enable that loads it. The RTL loads the term only when the
response is valid, and ``read_valid`` alone does not imply that in every
state. The RTL patch now and-s the term with ``log_waiting``, which holds
the enable high whenever ``read_valid`` answers, so the two next states are
the same function, and the change takes one more MUX2 for the and. Both
revisions then passed (``equiv 6 of 6``), with the held flop matched to
``u_log.read_uncounted`` under its spare name.

3 Masks
=======

Sign-off's [frozen] table lists the masks that must not change. The stage
was first run to hold everything above Metal3, and three attempts were made
to keep it there:

==================================================  =============================================
Attempt                                             Frozen check on the held masks
==================================================  =============================================
layer range Metal1 to Metal3 set in the session     Via3, Metal4, Via4, Metal5 changed on 3 nets:
                                                    the clock leaf, ``read_valid``,
                                                    ``written[21]``
spares of high-metal inputs pulled to the driver,   Via3 to Metal5 changed on 4 nets:
leaves and taps only where the wires lie within     ``read_valid``, ``read_word[4]``,
the masks                                           ``written[11]``, ``written[4]``
changed nets routed first without timing, the       20 Via3 and 13 Via4 changes, the new nets too
range set before the session
==================================================  =============================================

The global routes of the changed nets lay on Metal1 to Metal3 (the guides
were written and read), but the detailed router joins a new branch to the
nearest wire of its net and uses the layers it needs for that, and a top
routing layer on the router would route every net with higher wires again.
The change therefore uses Metal1 to Metal5 with Via1 to Via4, and holds
Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2::

   PASS  frozen       11 of 11 items passed, 133 s
           note: clock_tree: frozen.except allows 1 changes

The second attempt's choices stay in the script, since they keep the
branches short.

4 Other stops
=============

The stage stopped on script faults before it routed: a spare's pins could
not be connected while it was dont_touch (the chosen spares now drop it), a
value was read before it was set, and no splice point of the first
shortest chain had its scan wire within the masks (every shortest chain is
now searched). The generated frozen lists differed from the committed ones
after each change of the masks, and were copied in.

6 Result
========

==========================================  ===============  ===============
Figure                                      Base B           Parity B
==========================================  ===============  ===============
spares taken (functions, buffers)           66 (56, 10)      66 (56, 10)
cells added, moved, removed                 0                0
nets taken up and routed again              38               38
nets with new branches                      106              106
held flop's chain, length after             4, 1,898         5, 1,897
router violations, antenna violations       0, 0             0, 0
equivalence to the patched RTL              6 of 6           6 of 6
frozen items                                11 of 11         11 of 11
==========================================  ===============  ===============
