..
   ===========================================================================
   run_08_parity_eco.rst  parity revision by ECO on the routed base
   ===========================================================================

==========================================
Run 08: the parity revision by ECO
==========================================

The parity revision was made by ``make parity-layout`` on the routed base of
run 07, whose layout is that of run 06 bit for bit. The make file copies the
frozen sources, applies ``eco/parity_rtl.patch`` and ``eco/parity_tb.patch``,
synthesizes the patched RTL with the base's script (the netlist that
equivalence holds the ECO to), and runs ``flow/eco_parity.tcl`` in the router
on the base's ``6_final.odb``, followed by the flow's final report and the GDS
merge. The whole stage takes about four minutes on eight threads.

1 What the ECO did
==================

The script finds every object by name or by structure: the write-data and
read-capture flops by their register names, the eliminator's row select as
the first gate that the capture flops of all three macros reach, clock leaves
as buffer nets that ``core_clk`` reaches through buffers alone, and free
fanout on a signal's repeater tree. Its cell counts are listed below.

==========================================  =======  ============================
Change                                      Cells    Kind
==========================================  =======  ============================
added                                       346      289 xor2, 3 xnor2, 12 delay
                                                     cells, 12 buf_4, 4 mux4,
                                                     4 scan flops, 22 gates of
                                                     the flags, result and STATUS
removed                                     50       12 spare parity write flops,
                                                     29 hold and repair buffers
                                                     and 9 tie cells that only
                                                     they used
resized                                     0
moved                                       0
fillers taken by new cells                  419      not counted; none added
scan inputs rewired to balance the chains   6 flops  no cell moved
==========================================  =======  ============================

The requirements put the change at about 140 gates and four flops. It came
to 346 cells because each of the 12 macros needs its own write parity tree of
18 xor gates (216): the drain that writes a macro is chosen inside that
macro's write-data mux, so no net carries a drain's row that two macros
could share. Each tree also needs a delay cell for the SRAM pin's hold and a
buffer for the wire to the pin (24). The read check, one a slice, is 19 xor
gates with the parity bit's select (80), and the flags, the result and the
STATUS select take 26 cells.

Cells added or moved: 346 of the 400 allowed, as the sign-off command's
frozen figures give them (goal ``eco_cells_added_or_moved``).

2 What failed on the way
========================

Four trials preceded the layout that was signed off, and two sign-off tries
of the fourth found the faults described after the table. Each was judged on the
flow's final report (extracted, slow and fast corners).

=====  ==============================================  =======================  =================
Trial  Change                                          Result                   Cause
=====  ==============================================  =======================  =================
1      trees on the write-data flops' D pins, cells    setup -1.07 ns           trees spread over
       at the mean of their neighbours                                          550 um, xor2
                                                                                driving long wires
2      the same with each gate midway between its      setup -1.62 ns           D pins have only
       inputs and a buffer to the spare flop                                    1.7 ns of slack
3      trees on the write-data flops' outputs, into    setup +0.03 ns,          taps across an
       bit K+1 of each macro; spare flops removed      hold -0.028 ns           inverter pair went
                                                                                to the tree's
                                                                                root; SRAM hold
4      taps follow inverter pairs; a delay cell        setup +0.691 ns,         (sign-off run
       behind each tree                                hold +0.066 ns           below)
=====  ==============================================  =======================  =================

Trial 3 also unbalanced the scan chains, because the removed spare flops sat
in chains 5, 6 and 7 (2, 7 and 3 of them). The script now hands flops from
the longest to the shortest chain by their scan inputs until all are within
one flop (1,887 and 1,888). The first sign-off try of trial 4 failed its
parasitics check on 24 nets, all on the four flags: the flags had been named
with plain brackets while the base's registers carry escaped ones, so the
netlist and the DEF named them differently. Its first whole sign-off run
then failed DRC on one marker::

   FAIL  drc          3 of 4 items passed, 2718 s
         fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same
         net) ... is 0.62 um' at (746.88, 1564.92) in hollyhock_xmisr

Two hold cells and a buffer of a removed spare flop had stood there, and
their removal left a gap between two cells that made an NWell notch. The ECO
now fills its rows again with the flow's fill cells (116 fillers), which the
frozen check does not count as cells. The frozen check listed the
removed cells and the flags' new clock sinks, which the ECO now writes into
``signoff/hollyhock_xmisr_parity.frozen.toml`` for the check to allow.

3 Before and after
==================

The base and the parity layout are compared below.

==========================================  ================  ================
Figure                                      Base (run 07)     Parity
==========================================  ================  ================
setup / hold, flow report (ns)              +0.882/+0.066     +0.691/+0.066
setup / hold, sign-off (ns)                 +0.737/+0.055     +0.442/+0.070
setup / hold, capture, sign-off (ns)        +18.851/+0.055    +18.851/+0.070
standard cells after routing                91,953            92,249
standard cell area                          1,674,713 um2     1,678,781 um2
core_clk registers with the SRAMs           14,921            14,913
scan chains                                 1,888 / 1,889     1,887 / 1,888
detailed routing violations                 0                 0
antenna violations                          0                 0
static drop VDD / VSS (sign-off)            0.17 % / 0.12 %   0.17 % / 0.12 %
power on the workload                       134.6 mW          134.9 mW
DRC with extra rules, LVS (sign-off)        pass, pass        pass, pass
==========================================  ================  ================

The parity revision's worst setup path, +0.442 ns in sign-off, runs from the
read track's macro field of slice 1 (``captured[4]``) through the row select
and the read check into that slice's flag. The hold figure rose from +0.055
to +0.070 ns on the same path as in the base, the SRAM data-in hold of
slice 0's first macro, bit 2: the write-data flop that launches it now also
drives an input of the write parity tree, which slows its output. The flags are clocked from leaves whose drivers lie 13 to 83 um away,
each leaf then with seven or eight sinks.

4 Sign-off
==========

The layout was judged by one whole run of ``signoff run
signoff/hollyhock_xmisr_parity.toml -j 7 --record`` with DRC's extra rules on
and no waiver, on the layout that ``make parity-layout`` built from commit
0bcad71. Its verdict lines were::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 16 changes
         note: placement: frozen.except allows 50 changes
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_link_rate_pct=100 synth_cells=81279 power_mw=134.89
   setup_slack_ns=0.44247 hold_slack_ns=0.070014 eco_cells_added_or_moved=346
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: rebuilt,
   levels, faults, record

The frozen figures were 346 cells added, 0 moved, 0 resized, 50 removed and
864 nets rerouted. The equivalence check proved the ECO's netlist equal to
the synthesis of the patched RTL, and the RTL check to the patched RTL. The
own checks passed on this layout: all eight chains shift, no control output
is unknown after reset in the patched RTL or the netlist, no TopMetal2
shape, the clock report, and the floorplan check in its parity form.

After the release, ``make parity-equiv`` also proved this netlist equal to
the patched RTL with the team's equivalence checker, with ``scan_en`` held at
0 and the macros compared at their pins::

   No difference was found.
   Verdict: EQUIVALENT (exit 0)

Not checked: the static drop with the chip's real feed, as for the base.
