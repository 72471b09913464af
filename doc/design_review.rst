..
   ===========================================================================
   design_review.rst      review findings on the plan and their tests
   ===========================================================================

=============================
Hollyhock-XMISR design review
=============================

1 Findings on the plan
======================

The plan was worked through by reviewers who had only the requirements and the
plan, with small cycle and timing models. Each finding below names the failing
case, its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named by their plusargs, and run records by their
titles.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Drain and eliminator both moved one row a cycle, so a batch was read
       as soon as it was written and at most two slots were used. Two
       unknowns a beat on the first 128 beats of each 512-beat pattern
       stalled the link to 59%, and to 28% staggered over the slices.
     - serious
     - Slots striped over the three macros; two drains and the eliminator
       on distinct phases (specification section 5.4); burst bound stated
       (section 4.4).
     - Cycle model cases and burst bounds (``python3 model/run_models.py``);
       bench runs ``test=burst`` and ``test=store_full`` (all 24 slots
       filled, chan_ready checked by the link receiver's assertion).
   * - R2
     - At K = 16, one unknown on every even beat of a 512-beat pattern makes
       17 batches, 544 eliminator cycles for 512 beats (94%).
     - serious
     - K is at least 18 (specification section 4.2); the workload uses the
       even phase, and paired and 520-beat cases are added.
     - Bench ``test=workload`` (FIGURE link_rate_pct, goal 100) and
       ``test=rate`` (paired unknowns, 520-beat patterns); cycle model cases
       ``workload``, ``paired`` and ``single520`` at every K.
   * - R3
     - With equal traffic all four slices finish pattern 63 in one cycle,
       and the single-port log could keep only one entry.
     - serious
     - Log capture register per slice, written in turn, APB log reads
       wait behind them, result_done after the last write.
     - Bench ``test=log`` (identical traffic, 128 patterns and more, every
       log word checked, APB log read during the writes).
   * - R4
     - A reset of one domain cleared data that the other was sampling
       (pattern count, golden values, read data).
     - serious
     - Crossing data registers have no reset; core-in-reset flag with
       PSLVERR (specification section 6.2, interface section 5).
     - Bench ``test=core_reset``, ``test=apb_reset`` and
       ``test=both_resets`` (every cycle of START and of a core-side read,
       minimum length, random start).
   * - R5
     - Four macro columns did not fit the outline, and the log and keep-out
       crowded the edge columns.
     - serious
     - Four rows of three at the northwest, two channels, spine east of the
       block under the keep-out (specification section 7).
     - Placement, trial global route and layout picture in the run record
       *Trial floorplan and place*.
   * - R6
     - Each step of K was costed at 700 flops instead of about 520 flops and
       1,600 cells.
     - moderate
     - Size table corrected.
     - Cell count in the run record *First synthesis at K = 18*.
   * - R7
     - SRAM input hold of 0.92 to 1.00 ns at the slow corner exceeds what a
       0.3 ns early macro clock covers.
     - moderate
     - Hold delay budgeted in the channels.
     - Hold at slow and fast in the first whole sign-off run, run record
       *Three snapshot buffers, full sign-off*.
   * - R8
     - Forwarding is exact only if the first row of a batch uses an empty
       basis, takes no forwarded row, and the clear wins over the previous
       batch's last update.
     - moderate
     - Stated in specification section 5.5.
     - Model self-test parts ``eliminator`` and ``pipelined runs`` against
       plain elimination on back-to-back batches, which fail with
       ``--break forward`` and ``--break clear``; eliminator unit bench;
       bench ``test=xovf`` and ``test=store_full`` with one-beat batches.
   * - R9
     - Eliminator stage 2 was estimated at 6.55 ns of 7.14 ns at K = 18.
     - moderate
     - Basis placed as one cluster; stage 2 holds only the loop.
     - Placed slack of the eliminator basis loop in the run record *Trial
       floorplan and place*.
   * - R10
     - Found by the cycle model after the review: with two snapshot
       buffers, a close before a pair, a close at K and a pattern-end close
       within 33 cycles stalled the link although the stream kept one
       unknown per two beats with an excess of only 2 (99.81% in the late
       pair case at K = 18).
     - serious
     - Three snapshot buffers served by two drains, in load order
       (specification sections 4 and 5.3).
     - Cycle model cases ``latepair`` and ``bursts`` (every offset at
       K = 18); slice unit bench case ``late pair`` (three closes within 33
       cycles).

2 Cases from a second reading
=============================

A second reading of the plan and the requirements raised the cases below. Each
was turned into a test or a check and run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Case
     - Resolution
     - Test or run
   * - S1
     - chan_ready stayed high after the last pattern, so the next run's
       beats were taken into the current run.
     - chan_ready is low from the cycle after the last pattern's end beat
       is accepted until the next START (interface section 2).
     - Bench ``test=regs``: the bench keeps offering beats after the last
       pattern and checks that none is accepted.
   * - S2
     - Scan capture (scan_mode 1, scan_en 0) was timed by neither mode, so
       paths between the two domains had no hold check in capture.
     - A third timing mode, capture, with both domains on scan_clk and no
       asynchronous exceptions; the reset synchronizers follow their pins in
       scan_mode.
     - Sign-off mode ``capture``: setup and hold at slow and fast with
       extracted parasitics, in every whole sign-off run.
   * - S3
     - The core-in-reset flag was set asynchronously and read directly by
       APB flops, which could disagree or go metastable.
     - The flag passes a two-flop apb_pclk synchronizer before any APB
       logic reads it (specification section 6.2).
     - Bench ``test=core_reset`` (core reset in every cycle of a core-side
       read); the sign-off command's crossings check.
   * - S4
     - Synthesis removed the constant parity write-data flops and the unread
       parity capture flops, which the parity change needs.
     - Bit K+1 is carried through the write-data and read-capture flops of
       every store macro, kept by the synthesis script.
     - Floorplan check (``make floorplan-check``): all 24 parity flops are
       present in the placed design and wired to bit K+1 of their macros.
   * - S5
     - The log entry for the end of pattern 64m-1 went to word 4m+s, so
       words 0 to 3 were never written and the 64th entry fell outside the
       macro.
     - Word 4(m-1)+s for m = 1 to 64 (specification section 3.8).
     - Bench ``test=log``: a run of 4,160 patterns checks words 0 to 255,
       LOG_FULL and LOG_COUNT.

Parity revision
===============

The plan of the parity revision (specification section 9) was reviewed in the
same way, by a reviewer who had only the requirements and that plan. The
findings and a fault that the first ECO trial showed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The 400-cell budget counted the trees, flags and run control (331)
       but not repeaters, taps on full nets, hold cells, antenna diodes or
       fillers, and did not say what counts.
     - moderate
     - Taps take a copy of the signal with a free fanout, or one buffer.
       New cells replace fillers of their exact width, so no filler is
       added; removed cells do not count. Every cell is tabulated in
       section 9.3.
     - Sign-off goal ``eco_cells_added_or_moved`` (at most 400) on the
       frozen figures; ECO run record.
   * - P2
     - The parity write-data and read-capture flops are constant or unread
       in the base and would be dropped by synthesis.
     - moderate
     - Kept in the base by the synthesis script (case S4).
     - Floorplan check on the base: all 24 present and wired.
   * - P3
     - Two flags in one channel can pick the same nearest leaf (9 sinks)
       or the same chain (1,890 flops).
     - moderate
     - Each flag takes a different leaf with at most seven sinks and a
       different one of the shortest chains (section 9.4).
     - Sign-off electrical check (fanout) and the own scan shift check on
       the parity layout; chain lengths in the ECO run record.
   * - P4
     - The STATUS rule for a flag that sets in the cycle of a read could be
       read two ways.
     - moderate
     - Stated by the cycle in which the core takes the read (specification
       section 9.2, interface section 6).
     - Parity bench ``test=parity_sweep``: reads swept around the faulty
       row's read, each 0 before and 1 after.
   * - P5
     - An APB reset while a START waits may start a run, which clears the
       flags, and a refused START was not covered.
     - moderate
     - Both cases added to the flag rules.
     - Parity bench ``test=parity_clear``.
   * - P6
     - "Read 0 in this revision" contradicted "holds for both revisions".
     - minor
     - "In the base revision" in both places.
     - None needed (wording).
   * - P7
     - Faults that parity cannot see (double flips, wrong address, stale
       word, all zeros, errors before the write-data mux) were not stated.
     - minor
     - Listed in section 9.1.
     - Parity bench ``test=parity_double``: two flips in one word leave
       PERR at 0.
   * - P8
     - The read-path margin and the new load on the row select were stated
       too optimistically.
     - minor
     - Figures corrected in section 9.4.
     - Setup and hold of the parity layout in its sign-off run.
   * - P9
     - Five xor levels on the write-data flops' D pins missed setup by up
       to 1.6 ns in the first ECO trial, because a macro's write-data flops
       lie over about 550 um.
     - serious
     - The tree takes the flops' outputs and drives bit K+1 of the macro;
       the spare write flops are removed and the chains rebalanced.
     - ECO run record; setup and hold in the parity sign-off run.

Release 1.1 power recovery
==========================

The power recovery of release 1.1 (specification sections 5.3, 5.5, 5.6, 10
and 11) was reviewed in the same way, by a reviewer who had only the
requirements and the changed specification and worked the cases with small
models of the eliminator and the planes. No serious fault was found. The
findings below were fixed in the specification before the RTL was frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - The clocking of the basis valid bits was not given. Behind the row
       gates, the clear at a batch boundary would reach only the rows that
       the last insert clocks, and the next batch would reduce against stale
       rows.
     - moderate
     - The valid bits are clocked on every cycle (section 5.5).
     - Bench ``test=xovf`` and ``test=workload`` (back-to-back batches,
       batches of one beat); eliminator unit bench (``tests/unit``).
   * - W2
     - The priority of a live bit's set and clear, and n_batch while a close
       is pending, were not given. With the clear first and n_batch at 0,
       two planes of a pending close made in front of a beat kept their
       dependence into the next batch.
     - moderate
     - A set wins over a clear; n_batch is 0 while a close is pending; the
       bound takes six bits (section 5.6).
     - RTL assertion ``unselected_plane_still`` on every plane enable in
       every bench run; seen to fail when plane 5's select was forced off.
   * - W3
     - "The enable does not wait for the close decision" could be read as
       clocking the planes while the update stage waits for a free buffer
       or slot, which would apply the waiting beat twice.
     - moderate
     - The plane enable is the front end's update or clear enable, low in
       a stall; only the select comes from registers alone (section 5.6).
     - Bench ``test=store_full`` and ``test=burst`` (stalls for a buffer or
       slot), with the assertion of W2.
   * - W4
     - "Plane update" left out the clears of a close alone and of a
       multi-cycle beat's first cycle, so plane 0 would keep the old
       signature.
     - minor
     - "Plane update or clear" in the gate table.
     - Bench ``test=xovf`` (closes made alone, multi-cycle beats), with the
       assertion of W2.
   * - W5
     - The waiting buffer, the log entry and the slot counts could not be
       checked, because the registers behind each gate were not named.
     - moderate
     - Registers named for every gate, and the ungated ones listed
       (section 5.6).
     - Bench ``test=store_full`` (both drains held with a buffer waiting).
   * - W6
     - At the fixed outline, the smaller logic starts at 48.6%, not 52%.
     - moderate
     - The outline of release 1.0 is kept, and the shortfall is stated
       (section 8.1) and listed as open.
     - Floorplan check: the utilization line is open under
       ``floorplan-utilization`` in the pending list.
   * - W7
     - The parity revision rested on the release 1.0 database, with a
       write-data slack measured before the drain read path changed.
     - moderate
     - The ECO is run on the release 1.1 base and section 9 gives its
       figures.
     - Run 14: the ECO on the new base (346 cells added, none moved,
       EQUIVALENT) and its whole sign-off run (30 passed).
   * - W8
     - No setup figure was given for the new gate enables or the drain read
       path through the row select, whose clocks differ.
     - moderate
     - Worst slacks stated in section 5.6 from the sign-off run; clock
       gates moved to the middle of their registers before the tree.
     - Run 14: sign-off slack check, func, capture and shift at the slow
       and fast corners (gate enables +0.761 ns or more, drain write data
       +0.321 ns, hold +0.048 ns).
   * - W9
     - The power table's columns did not add to the stated totals.
     - minor
     - Totals stated as sums of unrounded figures.
     - None needed (wording).
   * - W10
     - "Three quarters went into clocking flops" did not fit the unit
       figures.
     - minor
     - 69% in the clock tree and flop clock pins, from run 11.
     - Power record of run 11.
   * - W11
     - The clock gate row, the snapshot saving and the APB gate fractions
       were worded wrongly.
     - minor
     - Wording corrected in sections 10.1, 10.4 and 11.2.
     - None needed (wording).

Release 1.2 outline
===================

The outline of release 1.2 (specification section 8.1, derived at 52% for
the release 1.1 netlist) and the floorplan around it were reviewed by a
reviewer who had only the requirements, specification sections 8.1 to 8.3
and the layout document, and who worked the store block, channels, pins,
log paths, grid and SRAM hold through them with the kit's LEF and Liberty
figures. No serious fault was found. The findings below were fixed in the
documents, the flow or its checks before the release layouts were signed
off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The plan gave the spine only the log macro and its writer, which
       would leave the band and channels at 63 to 65% for 52% overall,
       and the band too small for the four front ends.
     - moderate
     - The placer is free over band, channels and spine, and one front end
       moves into the spine (section 8.2). The floorplan check reports the
       density of each region.
     - Floorplan check on run 16: band 55.7%, channels 59.8% and 53.1%,
       spine 54.3%; global routing without overflow.
   * - F2
     - The drop check took the whole 3% for the block, though the drops of
       the block and the chip add.
     - moderate
     - The block takes 1.5% a rail and leaves 1.5% to the chip (section
       8.3, integration notes). The placement fails above the share.
     - Run 16: 0.92% and 0.78% at placement (fast, no workload), 0.12% at
       sign-off with the workload.
   * - F3
     - Nothing placed the log's read data register, and its path from the
       log macro has about 1.1 to 1.6 ns for wire after the SRAM's clock to
       output.
     - moderate
     - The placer puts it between the log and the APB side, up to 900 um
       from the log's pins (section 8.2). No region is added, because the
       path meets with the macro lead.
     - Run 16: +0.395 ns at placement; sign-off slack check at the slow
       corner.
   * - F4
     - The layout document said nothing of rows, rails or vias in the fuse
       keep-out, and the check seemed to cover only macros.
     - moderate
     - The layout document states the cut rows, the hard blockage and the
       Metal1 to Metal4 obstructions, and what the floorplan check fails on.
     - Floorplan check on run 16; its failing-input test moves a flop into
       the keep-out and sees the check fail.
   * - F5
     - Store block, band and core heights did not add up with 180 um
       channels.
     - minor
     - The rows snap to the row grid, so the channels are 183.6 um and the
       block 863 um high (section 8.2).
     - None needed (wording); the floorplan check measures the gaps.
   * - F6
     - The grid's sizing argument (rail drop growing with the square of the
       strap pitch, 300 um allowed) did not follow from the kit's sheet
       resistance at the average power.
     - minor
     - The layout document gives the measured hot spots, where dense cells
       draw several times the average current, and drops the extrapolation.
     - Drop map of run 16 at placement (worst 12.2 mV at 1928, 272 um).
   * - F7
     - The 0.1 ns hold margin of the settings was not the margin the layout
       kept at the SRAM inputs (+0.048 ns).
     - minor
     - The margin is stated as the repair's aim, and the final report lists
       each macro's worst input hold.
     - Run 16 final report (+0.052 ns, slice 3 macro 2); sign-off hold at
       the fast corner on both revisions.
   * - F8
     - Figures disagreed: 15,084 flops in one place, the tie cells' area,
       and layout results of an older run.
     - minor
     - 15,180 flops, the tie term stated net of the ties of synthesis, and
       the results of run 16.
     - None needed (wording).

Release 1.4 spare cells and revision B
======================================

The spare cell plan (specification section 8.5) and revision B (section 12,
interface section 7) were reviewed by a reviewer who had only the
requirements, the specification, the interface specification and the plan
for the two changes. The reviewer worked the log writer's pipeline cycle by
cycle with a small model over 786,432 cases, and recomputed the island area,
reach, tie loads and path delays. One serious fault was found, in the plan's
wording of the decision rule, which the specification had already left. The
findings below were fixed in the documents or the metal-only change before
the release layouts were signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Deciding with LOG_COUNT in the cycle of the answer lets a read that
       the macro samples before the write of its own word end OKAY with the
       word's previous contents (or X after power-up) when the interval's
       last entry is taken in the two cycles after the issue. The model
       found 11,288 such cases, and none with the specification's rule.
     - serious
     - The count is taken in the cycle after the read is issued to the
       macro and held in a flop to the answer (section 12.2). The plan's
       wording departs from this, and the documents say why.
     - Bench test log_unwritten sweeps the read across a lone entry from
       E-2 to E-6. The same bench fails on a first RTL that decided at the
       answer.
   * - S2
     - A spare flop's scan enable and reset taken from the nearest buffer
       would give that buffer nine loads, since the scan enable tree has
       one buffer for every eight flops and only four free loads.
     - moderate
     - The change taps the nearest copy with a free fanout and wires within
       its masks, or moves one load of a full buffer behind an island's
       buffer (section 8.5).
     - Run 23: reset and scan enable tapped at copies 86 um and 98 um away;
       sign-off fanout check on both revision B layouts.
   * - S3
     - The 400 um bound on a patched net does not hold between units: the
       response error runs from the log writer to run control.
     - moderate
     - Section 8.5 bounds only changes local to a unit and sends a net over
       about 1 mm through an island buffer. Section 12.3 gives the measured
       nets of revision B.
     - Run 23 and the sign-off slack and slew checks of revision B.
   * - S4
     - The plan keeps islands out of the channels that the drain and read
       wiring needs, while the specification's channels between macro rows
       receive the store read path's islands beside the worst path.
     - moderate
     - Section 8.5 states that the wiring channels are the gaps between the
       macros of a row, held by blockages, and that the channels between
       rows hold logic and islands.
     - Run 22: drain write data +0.289 ns against +0.096 ns in run 20;
       channel density 60.7% against 58.9%.
   * - S5
     - The chain lengths of the parity revision were given as the base's,
       the claim that four spare flops can join before a hand-over was
       wrong, and section 6.4 put every flop in the chains.
     - minor
     - Sections 6.4 and 8.5 corrected.
     - None needed (wording); the chain lengths are in the ECO logs.
   * - S6
     - The documents did not say at which edge LOG_COUNT steps against the
       macro write of the interval's last entry.
     - minor
     - Section 12.1 states that it steps at the take, one edge before the
       write, and why a later read still sees the write.
     - Bench checks of the run end and the lone-entry sweep.
   * - S7
     - "Held from the request" read as the APB-domain address register,
       which would add a crossing into the new flop.
     - minor
     - Section 12.2 names the log writer's own read_word register, which is
       in the core domain.
     - Sign-off crossing check on both revision B layouts.
   * - S8
     - The specification did not state that revision B adds no cell, which
       spares it uses, that the spare step works by query, that the base
       RTL is unchanged, or that the floorplan check counts the islands.
     - moderate
     - Sections 8.5 and 12.3 state them.
     - Run 23 (cells added 0) and the floorplan check of run 22.
   * - S9
     - A stock design area report counts the spares and reads 53.15%, out
       of 52 +/- 1%.
     - minor
     - The floorplan check leaves the spares out of the utilization and
       reports them beside it.
     - Floorplan check of run 22: 51.99%, spares 1.26% of the free area.

Release 1.5 deep-store derivative
=================================

The derivative's plan (specification section 13: store, floorplan,
outline, clocking) was reviewed by a reviewer who had only the
requirements, the block specification and the interface specification.
The reviewer built a one-slice cycle model from the specification's rules
and reproduced streams A, B and C of section 13.5 and the rates of section
4.3, worked the wrap over the fourth macro, the phase rule, the 32nd slot,
a run end with a full store and each reset in mid-drain, and recomputed
the outline, the spine and channel widths, the feed points and the spare
reach. The findings below were fixed before the derivative's layouts were
signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Stream A, cycles 3 to 5: drain 1 and the eliminator are both ready
       in cycle 5 on phase 3, since every slot of the derivative starts on
       macro 0. The rule checked a starting agent only against active ones,
       so both could start and share a macro for 32 rows, and the figures
       of section 13.5 rested on an unstated tie rule (stream B's first
       stall at 949 or 933).
     - serious
     - Sections 5.4 and 13.2 and interface sections 4.2 and 8 state the
       design's order: the eliminator, then drain engine 0, then engine 1,
       each avoiding the phases of active agents and of those ahead of it.
       The cycle model follows it; no figure changed.
     - Model self-test (the three-way tie, 180 checks); test=store_deep
       runs streams A and B of section 13.5 (B's chan_ready low exactly in
       cycles 949 to 964, which a drains-first order moves to 933), and
       every bench run of the derivative checks chan_ready cycle by cycle
       against the bench's store timing model, which follows the order;
       run 28.
   * - D2
     - The log macro at the top of the band left a neck of 55 um between
       halos for every net from the band into the spine, less than the
       spine that the rejected site under the keep-out would have left.
     - moderate
     - The log stands 200 um down the band (section 13.8).
     - Run 26 (tightest tile 124% in the neck) against run 27 (119% in a
       column gap, 1,584 fewer cells); make channel-load.
   * - D3
     - The feed count of 162 a net cannot come from 151.2 um straps and
       200 um feeds on this die (at most 144), and the drop was quoted
       from the placed design.
     - moderate
     - Section 13.9 gives 144 feed points a net, and the drop of the
       routed layout comes from the sign-off run.
     - Run 28 (sign-off ir check on the feed points of
       ``hollyhock_xmisr_deep.power.toml``).
   * - D4
     - PERR was fixed at 0, with no parity revision planned, and the
       base's per-macro method would add 427 cells for 16 macros.
     - moderate
     - Section 13.4 and interface section 8 state the parity revision;
       its write trees are balanced and stand at the macro pins (394
       cells added, none moved).
     - Run 27 (ECO) and run 28 (sign-off of the parity configuration).
   * - D5
     - The store read path's islands did not match "the same grids" (29
       against about 48 for a 150 um pitch along four long rows).
     - minor
     - Section 13.10 describes the grids as placed, over the middle 80%
       of each slice's read capture flops.
     - Run 27 (24 islands on the read path, 56 for reach).
   * - D6
     - The scan enable tree was said to take one buffer for every eight
       flops, and the start utilization was quoted over the row area.
     - minor
     - Section 13.7 counts the tree level by level and quotes the
       floorplan check's 51.82% of the free area.
     - Floorplan check of run 27.
   * - D7
     - No workload power of the derivative was given against 105 mW.
     - minor
     - Section 13.9 and the README give the sign-off figure.
     - Run 28 (power check).
   * - D8
     - Hold at the macro inputs was quoted at the fast corner only.
     - minor
     - The sign-off run reports hold at both corners in every mode.
     - Run 28 (slack check, slow and fast).
