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

=================================  ====================================================
Run                                Content
=================================  ====================================================
test=parity_single                 bit 0, K or K+1 flipped between write and read, in
                                   each macro of each slice (36 cases): only that
                                   slice's flag sets and stays set, the run fails, and
                                   a K+1 flip fails a run whose signatures are right
test=parity_double,parity_clear    two flips in one word and flips above K+1 leave
                                   PERR at 0; START, core reset and both resets clear
                                   the flags, an APB reset and writes to STATUS do not
test=parity_sweep,parity_last      the faulty row moved one core cycle at a time
                                   against a STATUS read, each read 0 before and 1
                                   after; a fault on the last row fails the run; a
                                   clean run after it passes; the first access after
                                   a reset reads 0
test=parity_random +seed=3         random traffic with K+1 flips and background reads
=================================  ====================================================

The bench passes on the patched RTL and in the sign-off run's gate-level
simulation of the synthesized and final netlists. In the default draw of
mutants 27 of 30 and 20 of 20 are caught, with the base's three survivors,
and every mutant drawn in the parity logic over three draws was caught. The
draw of seed 2 catches only 24 of 30, below the bar of 26, on survivors in
the base logic that the frozen base tests leave open.

The bench does not pin the latency from a row's read to its flag, only that
the flag is set three core cycles after the read and before run end. Flips
of bits 0 and K are placed only where no two drains overlap, and each run
holds at most one fault a slice.
