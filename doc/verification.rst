..
   ===========================================================================
   verification.rst       testbench, models and own checks
   ===========================================================================

==============================
Hollyhock-XMISR verification
==============================

1 Testbench
===========

The top-level testbench (``tb/hollyhock_xmisr_tb.sv``) is written from the
specification and the interface specification alone. It drives the channel
link and an APB3 master, computes every expected result with its own
reference model of specification section 3 (``tb/xmisr_tb_model_pkg.sv``)
from the beats that the block accepted, and checks STATUS, ACC0 to ACC3, every
written LOG word, the result outputs and the chan_ready rules at the ports.
Every run takes the core period from the design description through the
bench's ``period_ns`` plusarg, 6.45 ns from release 1.3. The runs are listed
below, with their Verilator times on one core.

=====================  ======================================================  =======
Run                    Content                                                 Time
=====================  ======================================================  =======
test=workload          64 patterns of 512 beats, one unknown on even beats;    0.5 s
                       prints FIGURE link_rate_pct (100)
test=rate              paired unknowns every fourth beat and 520-beat          0.5 s
                       patterns, the late pair, end pair and four-close cases
                       of specification section 4.3, and bursts of excess 24
                       from beat 480, all at rate 100; the exact number of
                       chan_ready stalls behind beats of 3 to 32 unknowns
test=burst             staggered bursts over the four slices                   0.2 s
test=store_full        all 24 slots filled, chan_ready falls and rises, and    0.5 s
                       each slice's store filled alone with chan_valid low,
                       chan_ready high for one cycle a freed slot, every 32
                       cycles in one phase, also across a late second drain
test=xovf              X overflow, pattern end on the Kth unknown, one-beat     0.2 s
                       batches; closes made alone after link gaps; the
                       exact result_done edge of seven one-beat runs
test=log               identical traffic in all slices, every log word, a LOG  2.1 s
                       read during the writes, 4,160 patterns (65 intervals)
test=regs              register outcomes, START while busy, PATTERNS = 0,       0.1 s
                       writes during a run, no beat taken after the last
                       pattern
test=core_reset        core reset in mid-traffic and in every cycle of START   1.1 s
                       and of a core-side read, at minimum length; reads in
                       each of the first three cycles after the release; a
                       STATUS read one core cycle before result_done and a
                       LOG read during the last log writes of a run
test=apb_reset         APB reset alone, the same sweeps                         0.4 s
test=both_resets       both resets at minimum length from a random state        1.4 s
test=random +seed=1/2  random traffic, gaps and APB reads                       2.4 s
=====================  ======================================================  =======

The rule that chan_ready falls in the cycle after the last free slot fills is
checked by a concurrent assertion in the link receiver in every run, since
slot occupancy is not visible at the ports in general. The run test=store_full
checks it at the ports where one slice's store alone is full and chan_valid is
low, because chan_ready then rises only for the cycle of the waiting close.

After an APB reset the bench checks the data and outcome of every access, but
it counts wait states only on accesses set up from the third ``apb_pclk``
rising edge after ``apb_presetn`` rises, and it does not check the edge at
which the core takes a core-side access set up before the fourth. The wait
state and the take edges that interface section 5.2 gives for those accesses
were derived from the RTL of the register file, its reset synchronizer and
the handshake. A directed RTL simulation, made once and not kept, showed
them with the nominal synchronizer: one wait state for APBSTAT, GOLDEN0 and
CTRL reads set up at the second edge and none at the third, and STATUS reads
set up at the second, third and fourth edges all taken at the third
``core_clk`` edge after the fifth ``apb_pclk`` edge. No kept test checks
them, and the case of a slow synchronizer is not simulated.

2 Coverage and mutants
======================

Coverage over all runs of the RTL of release 1.1 is 100% of lines (593) and
of branches (236) by the locked bench alone, from the sign-off command's
coverage check. Releases 1.2 and 1.3 change only the layout and the clock
period, so the RTL, the locked benches and the table below stand. The sign-off
runs of release 1.3 repeat coverage and the default draw with every bench at
6.45 ns (run 20). Release 1.4 adds spare cells in the layout only, and its
sign-off runs (run 24) give on the default draw 27 of 30 and 20 of 20 on the
base and the parity revision, 29 of 30 and 20 of 20 on base B and 28 of 30
and 20 of 20 on parity B. The revision B runs leave only survivors of the
table below (the macro's A_REN tied high, and the batch end on every row),
since their benches check every LOG answer and so catch the handshake's busy
flag stuck at 0.

The mutant check was run on both configurations with the default draw and with
seeds 1 to 4, each run with its own output folder: on the RTL of release
1.0.1 with its bench (run 10), and on the RTL of release 1.1 with the same
locked bench (runs 13 and 14). The bars are 26 of 30 over all modules and 14
of 20 in control logic. The table below gives the caught counts of the
release 1.0 bench, of the release 1.0.1 bench on its RTL, and of that bench on
the RTL of release 1.1. The new RTL moves the draw in the files it changes.

=============  =======  ======================  ======================
Configuration  Draw     All (1.0 / 1.0.1 /      Control (1.0 / 1.0.1 /
                        1.1)                    1.1)
=============  =======  ======================  ======================
base           default  27 / 27 / 27            20 / 20 / 20
base           seed 1   24 / 28 / 28            19 / 20 / 20
base           seed 2   24 / 28 / 27            16 / 18 / 18
base           seed 3   26 / 26 / 26            17 / 18 / 19
base           seed 4   27 / 30 / 30            19 / 20 / 20
parity         default  27 / 27 / 27            20 / 20 / 20
parity         seed 1   25 / 28 / 29            19 / 20 / 20
parity         seed 2   24 / 28 / 28            17 / 19 / 18
parity         seed 3   26 / 26 / 26            17 / 19 / 20
parity         seed 4   27 / 30 / 30            19 / 20 / 20
=============  =======  ======================  ======================

Every draw meets both bars with the locked bench alone, which is what binds
at a release. One survivor of release 1.1, in base seed 2, is caught by an
extra bench outside the locked files (``tests/extra/hollyhock_xmisr_extra_tb.sv``,
run as the sign-off command's extra bench in CI), which makes that draw 28 of
30: slice 3's interval entry left out of the run end ends the run two cycles
early when that entry waits alone. Its run ``test=log_last`` sweeps a STATUS
read across the run end with each slice in turn the last to log, and checks
that result_done rises at least two core cycles after LOG_COUNT counts the
interval (interface section 3). The read lands at a fixed apb_pclk edge,
so where it falls against the run end depends on the core period, and the
beat moves one core cycle a run until every cycle from E-3 to E+1 has been
read exactly, which takes 13 runs a slice at 6.45 ns. Until release 1.2 it
made nine runs a slice, which covered that window at 7.14 ns only. It
passed on both revisions' RTL at 7.14 ns (1,019 checks) and failed on the
mutant there. At 6.45 ns it passes on the base RTL (1,433 checks) and fails
on the mutant, applied by hand to a copy of the RTL (2 errors in 1,489
checks, result_done two core cycles early behind slice 3's lone entry), in
both simulators. The parity bench catches the same change.

A step of one core cycle in the beat can move the read by none or two
cycles, because the apb_pclk edge that takes the read falls at another
phase of core_clk from run to run. On the deep-store derivative at 7.14 ns
that left one offset unread in every slice. From release 1.5 the sweep is
followed by aimed passes: the bench predicts the core edge that will take
the read, and sets the beat for each offset still unread from the run end
that it measured in the slice's last run. ``+sweep_passes`` bounds the
passes (3 by default), and a gap after the last pass fails the bench. The
first pass is the earlier sweep, so the base's runs at 6.45 ns are
unchanged (1,433 checks). The bench passes on the base and the derivative
at 6.45 and 7.14 ns, fails with one pass on the derivative at 7.14 ns, and
fails on the mutant above in all four cases.

The draws of the two configurations differ only where the parity patch
changes an expression, and every mutant drawn in the parity logic, in any
draw, is caught. The survivors of the release 1.0 bench that a test now catches are
listed below with the test.

==============================================  ===========  =================================
Survivor                                        Draws        Caught by
==============================================  ===========  =================================
``xmisr_snapshot`` buffer 2 held busy           seed 1       test=rate, closes in clusters at
                                                             the full rate
CORE_RESET release synchronizer stage stuck     seed 1       test=core_reset, reads set up in
                                                             the first apb_pclk cycles after
                                                             ``core_rst_n`` rises
``xmisr_store`` slot freed without its close    seed 1       test=store_full, chan_ready
                                                             rhythm of a full store
``xmisr_log`` read_pending lost                 seed 1       test=core_reset, LOG read taken
                                                             behind the run-end log writes
``xmisr_log`` read issued during a write        seed 1       the same read
``xmisr_link_rx`` buffer room after a pop       seed 2       test=rate, exact chan_ready stalls
                                                             behind multi-cycle beats
``xmisr_log`` idle while the macro is idle      seed 2       test=core_reset, STATUS taken at
                                                             E-1
PATTERNS bit 13 stuck at 0                      seed 2       test=regs, PATTERNS read back
``xmisr_store`` drain 1 slot bit 3 stuck        seed 2       test=store_full
``xmisr_store`` drain 1 start held by the       seed 2       test=store_full
eliminator
``xmisr_apb_regs`` PSLVERR while waiting        seed 2       every run, PSLVERR and PRDATA 0
                                                             while PREADY is 0
``xmisr_xalloc`` batch open at run start        seed 3       test=xovf, one-beat run end
CORE_RESET left out of the launch               seed 4       test=core_reset
``xmisr_xalloc`` allocation step stuck odd      seed 4       test=rate and test=xovf
``xmisr_xalloc`` last step early for odd        seed 4       test=rate and test=xovf
counts
``xmisr_xalloc`` batch open after a lone close  seed 4       test=xovf, closes made alone
==============================================  ===========  =================================

The survivors that remain were each applied by hand to a copy of the RTL and
run through all twelve runs, with a trace of every output port at every
``core_clk`` and ``apb_pclk`` edge (runs 10 and 14). The traces matched those
of the unchanged RTL line for line, from zero, all-ones and random starts
unless the reason says otherwise. They are listed below with the reason that
no test at the ports can catch them. Two of them (the injection rank compare
and basis row 18) come from the draws of release 1.0.1 only, because release
1.1 changed the expressions that they were drawn from.

=========================================  ===========  ======================================
Survivor                                   Draws        Reason
=========================================  ===========  ======================================
``xmisr_sram_256x32``: A_REN tied high     default,     Read data then also changes on writes.
                                           seed 3       The capture flops take it at the edge
                                                        after the eliminator's read, before a
                                                        later write can change it, and a read
                                                        and a write never meet on one macro.
``xmisr_cdc_handshake``: busy stuck at 0   default      A waiting LOG read is answered again
                                                        in later cycles with a later read of
                                                        the same word. The APB side samples
                                                        the first answer's value or, if the
                                                        word's interval is written in those
                                                        cycles, the newer one, which the
                                                        interface specification allows
                                                        (section 4.2).
``xmisr_accum``: batch end on every row    default      The log-point and run-end tags are
                                                        set only on the last row of a batch,
                                                        so the mutant changes no register.
drain_pending never reset                  seed 1       The clock runs during a core reset,
                                                        which holds the eliminator and the
                                                        other drain idle, so a pending drain
                                                        starts and clears within two cycles.
                                                        START clears it as well.
``xmisr_xalloc``: injection rank compare   seed 1       It acts only on a close-before beat of
stuck at 1                                              one or two unknowns, where it adds the
                                                        plane of that beat's own unknown into
                                                        plane 15. That is an invertible change
                                                        of the dependence columns, so every
                                                        row's X-free outcome and bit stay the
                                                        same.
``xmisr_cdc_handshake``: held_address      seed 2       Loaded in every cycle, it follows
loaded every cycle                                      apb_paddr, which the master holds
                                                        while the request is high. It is
                                                        decoded only for reads, and the
                                                        answer to a read that an APB reset
                                                        has cut is dropped.
macro 1 read with macro 0                  seed 2       The extra read reaches only the
                                                        capture flops of macro 1, which the
                                                        row select ignores in that cycle.
elim_slot never reset                      seed 2       Every START clears it, and nothing
                                                        reads it before the first close of a
                                                        run.
drain 1's slot never loaded                seed 2       From the all-ones start of the mutant
                                                        runs it holds 31, which no slot number
                                                        equals. From a zero start it holds 0,
                                                        and test=store_full catches it in
                                                        both benches. A probe found the term
                                                        that it feeds deciding in no cycle
                                                        of the 491,251 with drain 1 pending,
                                                        over all runs of both benches and 20
                                                        more random seeds.
``xmisr_rst_sync``: test_mode stuck at 0   seed 3       In scan_mode alone, the core then
                                                        leaves reset two core_clk cycles
                                                        after the pin. It is idle in those
                                                        cycles, and CORE_RESET refuses every
                                                        core-side access until four cycles
                                                        after the pin.
``xmisr_elim``: stage valid ignores        seed 3       A run starts only when the core is
run_start                                               idle, after the previous run's last
                                                        row or after a core reset, which
                                                        clears the read track, so no row is
                                                        valid when run_start is high.
drain 0 out of elim_blocked                seed 3       The term never decides. The eliminator
                                                        starts back to back in its own phase,
                                                        which drains that start meanwhile
                                                        avoid, or behind the start of its
                                                        batch's drain, which is drain 0
                                                        whenever the eliminator is idle. A
                                                        probe found the term deciding in no
                                                        cycle after reset over all runs and 38
                                                        more random seeds.
every macro enabled                        seed 3,      Idle macros then read. The row select
                                           base only    takes only the capture flops of the
                                                        macro that the eliminator read. The
                                                        parity bench catches it.
``xmisr_elim``: basis row 18 written on    seed 3       Unknown 18 closes its batch right
every insert                                            after its beat, so only one row of a
                                                        batch has bit 18, and basis row 18 is
                                                        never read after it becomes valid.
``xmisr_xalloc``: plane 17's select stuck  seed 1,      Plane 17 is then clocked on every
at 1 (release 1.1)                         base         plane update. A plane that is not
                                                        selected holds zero and takes no
                                                        unknown, so the extra clocks load zero
                                                        into zero, and only power changes. The
                                                        assertion unselected_plane_still
                                                        checks that in every run.
=========================================  ===========  ======================================

3 Unit benches and models
=========================

``tests/unit/run.sh`` runs two unit benches. The eliminator bench compares
every row's outcome and the basis with plain elimination over 6,000 random
batches. The slice bench checks the accumulator, every X-free bit, the log
entries, the X-overflow flag and the slot prediction against its own model
over several workloads, including the end-pair and late-pair streams of
specification section 4.4.

The reference model and the cycle model in ``model/`` are described in
``model/README.rst``.

4 Own checks
============

The checks below are the project's own. The sign-off command does not make
them.

================  ============================================================
Target            Check
================  ============================================================
scan-sim          shift through each of the eight chains of the final
                  netlist, every flop's position and the chain lengths
xprop             four-state run of RTL and final netlist: no control output
                  (chan_ready, apb_pready, apb_pslverr, result_*) unknown
                  after reset
tm2               no TopMetal2 shape, and the TopMetal2 spacing rule TM2.bR
clock-report      insertion delay and skew at registers and SRAM clock pins,
                  register clock-pin slew at typical within 150 ps; spare
                  flops with their clocks on a tie are counted apart
floorplan-check   outline, utilization, keep-out, pin sides, macro
                  orientation, chains and layers of the placed design, the
                  24 parity write-data and read-capture flops on bit K+1
                  of the store macros, through buffers or inverter pairs,
                  and the spare islands: their count and mix by kind, ties
                  of at most eight inputs within the island, open outputs,
                  fixed places out of the keep-out, halos and gap
                  blockages, every register within the reach of an island,
                  and the spare flops outside the chains
================  ============================================================

Each has a test under ``tests/`` that damages its input and sees the check
fail. The own checks also run on the parity revision's layout (``make
signoff``). There the floorplan check reads the routed DEF
(``CHECK_REVISION=parity``): keep-out shapes are checked wire segment by
wire segment, the routing obstructions and the starting utilization, which
a routed design no longer carries, are printed as not checked, and the
parity targets are the 12 read-capture flops, the four flags, no spare write
flop and bit K+1 of every store macro driven by the parity logic.
``tests/check_floorplan_parity_bad.sh`` sees that check fail on a copy with
one flag renamed.

A miss whose key stands in ``signoff/pending`` is printed as OPEN and does
not fail the floorplan check, and a listed key whose check passes fails it,
so that the row is removed. Release 1.1 listed the starting utilization
(``floorplan-utilization``), because it kept the outline of release 1.0
around smaller logic (48.55% against 52 +/- 1%). Release 1.2 derives the
outline again and starts at 51.89% (run 16), so the row is gone. The
failure test sees the utilization line fail on a row that lists it, the
keep-out line fail on a flop moved into the keep-out, and the parity wiring
line fail on a single inverter put before a capture flop. Four more damaged
copies remove the island that alone serves the most registers, move an
island into a macro halo, connect a spare output and unfix a spare, and each
fails the line that names it. The utilization leaves the spares out and
reports their area beside it. The check also notes
the density that the band, the channels and the spine reached, without a
limit.

``scripts/power_by_unit.py`` groups the sign-off power check's instance table
by unit and kind, and gives the flops of each unit and the open fraction of
every clock gate (run records 11 and 14). It fails on a table cut short, a
missing or spoiled line, or an activity without the core clock or a flop's
clock pin, which ``tests/power_by_unit_bad.sh`` shows, and on a flop that no
clock reaches unless it is a spare flop with its clock on its island's tie.

5 Parity revision
=================

The parity bench is a patch of the frozen bench (``eco/parity_tb.patch``),
written from specification section 9 and interface section 6. It runs every
base test, merged into seven runs with PERR checked at 0 in every STATUS
read, and four runs of its own. Bit flips are made in the bench's own model
of the SRAM macro, which reads its fault requests from a package of the
bench and finds its slice and macro from its instance path, so the same
flips reach the macros in RTL and in the gate-level netlists.

The model names each store word by its row in the run, which it finds from
the word's slot. A flip can therefore be placed in any row of any batch,
while both drains of the slice write, and in several rows of one slice. The
model also records the core edges of interface section 6.1: R for the
eliminator's read of each faulty word, the last store read of each slice
(L is the latest of them) and W for the last write to the log macro. The
reference model tells which slices close an interval with their last batch
and whether the log writes those entries or drops them because it already
holds 64 intervals. The final STATUS read checks LOG_FULL and LOG_COUNT
against the same model.

From these edges the bench checks the flags and the run end exactly. For
each STATUS read it computes the edge T at which the core takes the read.
T is exact when no reset and no other core-side access came within five
``apb_pclk`` cycles before the read's setup edge, and both ``apb_pclk`` edges
of the transfer lie at least 1 ns from a ``core_clk`` edge. Such a read must
show each PERR flag, DONE and FAIL exactly as section 6.1 gives them. Any
other read is taken between T and its answer and is checked against both
bounds.

In every run of every test, ``result_done`` must rise once, at E, with
``result_pass`` or ``result_fail`` at the same edge. When interval-log
entries wait at run end, the bench hands each one to the log four edges
after its slice's last read, lets the log take one a cycle with slice 0
first, and so finds the edge G at which the last one is taken. E must then
be the later of L+5 and G+2 when the entries are written, and W must be G+1.
When they are dropped, E must be the later of L+5 and G+1. Without waiting
entries E must be L+5. The last run of test=log has all four slices read
last at one edge and drops the entries of its 65th interval, so it ends at
L+9 (core edge 152,406). The order in which the log takes the entries does
not change G, so it is not checked at the run end.

The parity tests are listed below, with their Verilator times on one core.
The sign-off runs join parity_overlap to parity_single, parity_twice to
parity_double and parity_clear, and parity_slices and parity_run_end to
parity_sweep and parity_last, so the bench keeps eleven runs. All eleven
take 11.5 s to 13.8 s on the RTL in the sign-off runs.

==========================  ====================================================  ======
Test                        Content                                               Time
==========================  ====================================================  ======
test=parity_single          bit 0, K or K+1 flipped between write and read, in    0.12 s
                            each macro of each slice (36 cases): only that
                            slice's flag sets and stays set, the run fails, and
                            a K+1 flip fails a run whose signatures are right
test=parity_overlap         the same 36 cases in words written while the other    0.04 s
                            drain of the slice writes another macro, with the
                            overlap and the flipped row confirmed by the model
                            and by the accumulators
test=parity_double          two flips in one word and flips above K+1 leave       0.02 s
                            PERR at 0
test=parity_clear           START, core reset and both resets clear the flags,    0.05 s
                            an APB reset and writes to STATUS do not
test=parity_twice           two faults of one slice in different batches: the     0.01 s
                            flag stays set, one result_done with FAIL, only that
                            slice's flag
test=parity_sweep           one STATUS read a run against a fault in one slice,   0.05 s
                            moved until reads taken at T = R+1, R+2 and R+3
                            have read the flag as 0, 0 and 1
test=parity_slices          the same with faults in all four slices of one run,   0.05 s
                            each flag set at its own edge, and with two slices
                            whose faulty words are read at one edge
test=parity_run_end         run ends at L+5 (70 and 1 patterns), at G+2 behind    1.80 s
                            written entries (64 and 128 patterns) and at G+1
                            behind the dropped entries of a 65th interval
                            (4,160 patterns), and reads taken at T = E and E+1
                            that show DONE and FAIL as 0 and 1
test=parity_last            a fault on the last row fails the run, a clean run    0.02 s
                            after it passes, the first access after a reset
                            reads 0
test=parity_random +seed=3  random traffic with K+1 flips and background reads    0.99 s
==========================  ====================================================  ======

Each new check was seen to fail on a damaged copy of the bench or of the
patched RTL: flag edges of R+2 and R+4 expected, a flag set one cycle late,
the flags of slices 1 and 3 swapped, a flag that does not hold, run ends of
L+4 and L+6 expected, G+3 expected behind written entries and G+2 behind
dropped ones, entries handed to the log at L+3, a full log that drops all
waiting entries in one cycle, DONE expected one cycle late, a flip planned
one row off, drains that do not overlap, and flips placed by write count as
before. With G+2 expected behind dropped entries, test=log fails with
``result_done rose at core edge 152406, expected 152407``, and
test=parity_run_end fails likewise on its 4,160-pattern run.

Every run passes on the patched RTL and in the sign-off run's gate-level
simulation of the synthesized and final netlists, from each of the four
start states (gate-level check of the current bench: 22 of 22 items). The
mutant draws of both configurations are in section 2.

6 Revision B
============

The revision B bench is a patch of the frozen bench (``eco/revb_tb.patch``),
written from specification section 12 and interface section 7 by an engineer
who did not write the RTL change. The same patch applies after the parity
patch, so it runs on both revision B configurations with the run lists of
``eco/design_b.json`` and ``eco/design_parity_b.json``. Every LOG read is
checked against the rule. A read whose timing against the count the bench
can state exactly is checked exactly, and a background read during a run is
held between a lower and an upper bound on the count that decides it, taken
from earlier answers and from the interval ends that the bench has driven.
The checks that the change makes are listed below.

=========================================  =========================================================
Case                                       Check
=========================================  =========================================================
end of every run                           word 4n-1 OKAY with its data, word 4n PSLVERR and PRDATA 0,
                                           all 256 words OKAY at LOG_FULL
lone entry (test=log_unwritten)            slice 3 alone completes the interval; reads of word 3 and
                                           word 0 swept from E-2 to E-6, OKAY while the write is
                                           pending at the issue, PSLVERR after
partial interval                           words 4, 5 and 7 written, slice 2's store full for about
                                           650 cycles, every read PSLVERR
after START, after core reset              the previous run's words and word 255 PSLVERR; reads set
                                           up 1 to 7 apb_pclk cycles after core_rst_n rises PSLVERR
mid-run boundary                           word 3 OKAY, word 4 PSLVERR, STATUS 0x00010001
full log                                   about 80 reads during the run at LOG_FULL, all OKAY
=========================================  =========================================================

The new test runs inside test=core_reset, since the base bench takes one
test a run and its list holds twelve runs. On the patched RTL the sign-off
command's bench and coverage checks pass on both configurations: 16 of 16
and 15 of 15 items, 100% of lines (598 and 608) and branches (239 and 243).
The unchanged bench fails 5 of the 12 runs on revision B, where the change
is meant to show. The patched bench fails every run on the unchanged RTL, on
a copy that compares with > in place of >=, and two runs on the first RTL
patch, which decided at the answer (run record 23).


7 Deep-store derivative
=======================

The derivative's bench is the revision B bench with a second patch
(``eco/deep_tb.patch``), written from specification section 13 by engineers
who did not write the derivative's RTL. It instantiates
``hollyhock_xmisr_deep``, sizes its model package for 32 slots and four
macros a slice, and carries a cycle-by-cycle store timing model ported from
the cycle model, with the agents started in the design's order (section
13.2). In every run of every test ``chan_ready`` is compared with that model
in every cycle. The changed and added tests are listed below.

=========================  ===================================================================
Test                       Check
=========================  ===================================================================
test=store_full            one-beat patterns every 20 cycles fill 32 slots: ``chan_ready``
                           first low the cycle after the 32nd slot fills (edge 1712), not at
                           the 24th (pattern 59); the freeing rhythm checks of the base
test=store_deep            three store tests and two streams in one run each, below
store_burst                70 patterns of 20 beats at rate 100 with no stall (125 stalls at
                           24 slots); 90 patterns stall exactly 109 cycles with the store full
store_wrap                 204 batches a slice, wrapping four times past slot 31 and word 255
                           of macro 3 with 30 batches stored, every result checked
store_resets               each reset at 60 ns (core, APB, both) while slice 0 holds more
                           than 24 batches and an agent is on macro 3 at word 192 or above,
                           the reset outcomes of the base, and the store refilled to 32 slots
streams A and B            section 13.5: A without a stall, last beat in cycle 770; B with
                           ``chan_ready`` low exactly in cycles 949 to 964
test=apb_resets            the base's APB reset and both-resets tests in one run
=========================  ===================================================================

The bench takes one test a run and the sign-off command at most twelve
runs, so the three store tests with the streams, and the two APB-side reset
tests, run as one each (``eco/design_deep.json``). All twelve runs pass on
the derivative's RTL, in both simulators, at 6.45 and 7.14 ns. Every new
check was seen to fail: on the derivative's RTL with 24 slots in its
package, on revision B's RTL under the derivative's name, and on copies of
the bench with a wrong expectation (the fill one pattern early, a stall
count of 1, word 254 for slot 31's last row, stream B's first low at 933,
the drains started before the eliminator in the model).

The parity revision's bench adds a third patch (``eco/deep_parity_tb.patch``)
after the parity, revision B and derivative patches. It sizes the fault
package from the model package (four macros, 32 slots), checks that every
planted fault lands on the word and macro of the store mapping, expects 16
macro models, and spreads the faults over every macro and over slots 24 to
31: test=parity_single 48 runs, parity_overlap 12, parity_double 16, and
parity_twice with its second fault in slot 28 at word 229 of macro 3. Its
twelve runs (``eco/design_deep_parity.json``) pass on the parity RTL of the
derivative, and each new check failed once on a wrong expectation (the
three-macro mapping, a 24-slot rotation, 12 macro models).

The extra bench runs on the derivative with its top renamed, and its
aimed passes (section 2) complete the run-end sweep at 7.14 ns. The
floorplan and scan check covers the derivative with the settings of
``flow/deep/config.mk``, and ``tests/check_floorplan_deep_bad.sh`` holds it
to five damaged copies (a fourth-column macro turned R90 or moved out of
its row, the log macro under the keep-out, a missing parity flop of macro
3, and the base's settings on the derivative's layout), each failing on
its own line.

Coverage of the derivative's RTL by its own bench is 99.5% of lines and
99.6% of branches, and on the default draw its mutants are 28 of 30 and 20
of 20 (run 28). Both survivors were applied by hand to a copy of the RTL,
in slice 3 as drawn, and all twelve runs traced every output port at every
``core_clk`` and ``apb_pclk`` edge from zero, all-ones and random starts.
The traces matched those of the unchanged RTL, for the reasons below.

=========================================  ======================================
Survivor                                   Reason
=========================================  ======================================
``xmisr_xalloc``: spill stuck at 0 in the  Plane 5 takes channel 24 only in the
injection of plane 5, channel 24           last cycle of a beat, and a beat that
                                           closes the batch before it ends in
                                           that cycle only with at most two
                                           unknowns on a batch of 17. Channel
                                           24 then has a rank of at most 1,
                                           which matches neither select's
                                           target, so both give 0. The same
                                           change on every plane and channel
                                           fails eight of the twelve runs.
``xmisr_accum``: batch end on every row    As in the base (section 2).
=========================================  ======================================
