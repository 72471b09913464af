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
test=rate              paired unknowns every fourth beat and 520-beat          0.3 s
                       patterns; rate 100
test=burst             staggered bursts over the four slices                   0.2 s
test=store_full        all 24 slots filled, chan_ready falls and rises          0.2 s
test=xovf              X overflow, pattern end on the Kth unknown, one-beat     0.2 s
                       batches
test=log               identical traffic in all slices, every log word, a LOG  2.1 s
                       read during the writes, 4,160 patterns (65 intervals)
test=regs              register outcomes, START while busy, PATTERNS = 0,       0.1 s
                       writes during a run, no beat taken after the last
                       pattern
test=core_reset        core reset in mid-traffic and in every cycle of START   1.0 s
                       and of a core-side read, at minimum length
test=apb_reset         APB reset alone, the same sweeps                         0.4 s
test=both_resets       both resets at minimum length from a random state        1.4 s
test=random +seed=1/2  random traffic, gaps and APB reads                       2.4 s
=====================  ======================================================  =======

The rule that chan_ready falls in the cycle after the last free slot fills is
checked by a concurrent assertion in the link receiver in every run, since
slot occupancy is not visible at the ports.

2 Coverage and mutants
======================

Coverage over all runs is 100% of lines (586) and of branches (239), from the
sign-off command's coverage check. Its mutant check catches 27 of 30 mutants
drawn over all modules and 20 of 20 in control logic (bars 26 and 14). The
three survivors were each applied by hand to a copy of the RTL and run through
all twelve runs, with traces of every APB response, chan_ready and the
result outputs, which matched the unchanged RTL line for line. They are
listed below with the reason that no test at the ports can catch them.

=========================================  ======================================
Survivor                                   Reason
=========================================  ======================================
``xmisr_sram_256x32``: A_REN tied high     Read data then changes only during
                                           writes. An eliminator read and a
                                           drain write never meet on one macro,
                                           so no used read sees it.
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
fail.
