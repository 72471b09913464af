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
The runs are listed below, with their Verilator times on one core.

=====================  ======================================================  =======
Run                    Content                                                 Time
=====================  ======================================================  =======
test=workload          64 patterns of 512 beats, one unknown on even beats;    0.5 s
                       prints FIGURE link_rate_pct (100)
test=rate              paired unknowns every fourth beat and 520-beat          0.5 s
                       patterns, the late pair, end pair and four-close cases
                       of specification section 4.3, and bursts of excess 24
                       from beat 480, all at rate 100
test=burst             staggered bursts over the four slices                   0.2 s
test=store_full        all 24 slots filled, chan_ready falls and rises, and    0.5 s
                       each slice's store filled alone with chan_valid low,
                       chan_ready high for one cycle a freed slot, every 32
                       cycles in one phase, also across a late second drain
test=xovf              X overflow, pattern end on the Kth unknown, one-beat     0.2 s
                       batches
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

2 Coverage and mutants
======================

Coverage over all runs is 100% of lines (586) and of branches (239), from the
sign-off command's coverage check. Its mutant check catches 27 of 30 mutants
drawn over all modules and 20 of 20 in control logic (bars 26 and 14). The
three survivors, and two that the draws of seeds 2 and 3 leave, were each
applied by hand to a copy of the RTL and run through all twelve runs, with
traces of every APB response, chan_ready and the result outputs, which matched
the unchanged RTL line for line. They are listed below with the reason that no
test at the ports can catch them.

=========================================  ======================================
Survivor                                   Reason
=========================================  ======================================
``xmisr_sram_256x32``: A_REN tied high     Read data then also changes on writes.
                                           The capture flops take it at the edge
                                           after the eliminator's read, before a
                                           later write can change it, and a read
                                           and a write never meet on one macro.
                                           The traces of the current bench match
                                           from zero, all-ones and random starts.
``xmisr_cdc_handshake``: busy stuck at 0   A waiting LOG read is answered again
                                           in later cycles with a later read of
                                           the same word. The APB side samples
                                           the first answer's value or, if the
                                           word's interval is written in those
                                           cycles, the newer one, which the
                                           interface specification allows
                                           (section 4.2).
``xmisr_accum``: batch end on every row    The log-point and run-end tags are
                                           set only on the last row of a batch,
                                           so the mutant changes no register.
``xmisr_cdc_handshake``: held_address      Loaded in every cycle, it follows
                                           apb_paddr, which the master holds
                                           while the request is high. It is
                                           decoded only for reads, and the
                                           answer to a read that an APB reset
                                           has cut is dropped.
``xmisr_rst_sync``: test_mode stuck at 0   In scan_mode alone, the core then
                                           leaves reset two core_clk cycles
                                           after the pin. It is idle in those
                                           cycles, and CORE_RESET refuses every
                                           core-side access until four cycles
                                           after the pin.
=========================================  ======================================

The draws of seeds 1 to 3 leave the survivors in ``xmisr_store`` below. They
were compared in the same way, with identical traces from zero, all-ones and
random starts unless the reason says otherwise. The draw of seed 3 also ties
A_REN high, in another macro.

=========================================  ======================================
Survivor                                   Reason
=========================================  ======================================
drain_pending never reset (seed 1)         The clock runs during a core reset,
                                           which holds the eliminator and the
                                           other drain idle, so a pending drain
                                           starts and clears within two cycles.
                                           START clears it as well.
elim_slot never reset (seed 2)             Every START clears it, and nothing
                                           reads it before the first close of a
                                           run.
macro 1 read with macro 0 (seed 2)         The extra read reaches only the
                                           capture flops of macro 1, which the
                                           row select ignores in that cycle. The
                                           eliminator's own reads of macro 1 read
                                           the macro again.
drain 1's slot never loaded (seed 2)       From the all-ones start of the mutant
                                           runs it holds 31, which no slot number
                                           equals. From a zero start it holds 0,
                                           and test=store_full catches it.
every macro enabled (seed 3)               Idle macros then read. The row select
                                           takes only the capture flops of the
                                           macro that the eliminator read, so no
                                           extra read reaches an output.
drain 0 out of elim_blocked (seed 3)       The term never decides. The eliminator
                                           starts back to back in its own phase,
                                           which drains that start meanwhile
                                           avoid, or behind the start of its
                                           batch's drain. That drain is drain 0
                                           whenever the eliminator is idle,
                                           because drain 1 takes a batch only
                                           while drain 0 writes an earlier,
                                           unread one. A probe found the term
                                           deciding in no cycle after reset over
                                           all runs and 38 more random seeds.
=========================================  ======================================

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
                  register clock-pin slew at typical within 150 ps
floorplan-check   outline, utilization, keep-out, pin sides, macro
                  orientation, chains and layers of the placed design, and
                  the 24 parity write-data and read-capture flops on bit K+1
                  of the store macros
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
start states. The default draw of mutants catches 27 of 30 and 20 of 20, with
the base's three survivors. With the release 1.0 bench every mutant drawn in
the parity logic over three draws was caught, and the draw of seed 2 caught
only 24 of 30, below the bar of 26, on survivors in the base logic that the
frozen base tests leave open. Those two draws have not been repeated with the
new checks.
