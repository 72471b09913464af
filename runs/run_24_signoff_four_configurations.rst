..
   ===========================================================================
   run_24_signoff_four_configurations.rst  sign-off of the four configurations
   ===========================================================================

===================================================
Run 24: sign-off of the four configurations
===================================================

The base of run 22, its parity ECO and the revision B of each (run 23) were
signed off with ``--record`` and output folders of their own, at commit
0f874cf with the layouts whose digests are in ``runs/layout_digests.txt``.

1 Runs
======

The base and base B ran whole, with DRC's extra rules::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hollyhock_xmisr_b: 30 passed; not applicable: rebuilt, levels, faults, record

The first whole runs of the parity revision and parity B ran beside the
other two, four at once. The machine ran out of memory, and its kernel
ended the two runs' main processes (8 GB each) while their checks were
still running. Both were run again, one beside another at most, with every
check but DRC and ``--record``, and DRC with the extra rules in a run of its
own, since the command keeps a recording run from the release bars::

   SIGNOFF PARTIAL hollyhock_xmisr_parity (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
   PASS  drc          3 of 3 items passed, 3008 s      (parity, extra rules)
   SIGNOFF PARTIAL hollyhock_xmisr_parity_b (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
   PASS  drc          3 of 3 items passed, 2788 s      (parity B, extra rules)

The first whole run of base B failed the fanout check and was stopped; run
record 23 gives the cause and fix.

2 Before and after
==================

The figures of run 24 against those of run 20 (release 1.3, no spares) are
listed below. Setup is the worst func path at the slow corner, hold the
worst of every mode at the fast corner.

======================================  ============  ============  ============  ============  ============
Figure                                  Run 20 base   Base          Parity        Base B        Parity B
======================================  ============  ============  ============  ============  ============
setup slack                             +0.096 ns     +0.289 ns     +0.285 ns     +0.288 ns     +0.285 ns
hold slack, shift (func)                +0.022        +0.012        +0.012        +0.012        +0.012
                                        (+0.053) ns   (+0.056) ns   (+0.071) ns   (+0.056) ns   (+0.071) ns
power, workload at typical              101.22 mW     100.75 mW     101.12 mW     100.67 mW     101.04 mW
standard cells                          77,076        79,564        79,861        79,564        79,861
spare cells (taken)                     none          2,556 (0)     2,556 (0)     2,556 (66)    2,556 (66)
cell area                               1,584,620     1,619,050     1,623,150     1,619,050     1,623,150
                                        um2           um2           um2           um2           um2
wire length                             5,923,839 um  5,978,420 um  6,023,230 um  5,989,000 um  6,033,300 um
global route overflow                   0             0             (ECO)         (metal only)  (metal only)
static drop, worst rail                 0.18 %        0.12 %        0.12 %        0.12 %        0.12 %
nets rerouted by the change             none          none          914           146           146
masks changed by the change             none          none          all           Metal1-5,     Metal1-5,
                                                                                  Via1-4        Via1-4
mutants, default draw                   27/30, 20/20  27/30, 20/20  27/30, 20/20  29/30, 20/20  28/30, 20/20
======================================  ============  ============  ============  ============  ============

The worst setup path of the base moved from the drain's write data
(+0.096 ns in run 20, +0.505 ns now) to a dependence-plane gate enable of
slice 0 (+0.289 ns). The group table of ``make worst-paths`` on the base run
is in ``run_24_worst_paths.inc``. Its worst path of each group against run
19 is listed below, in ns.

=============================  =======  =======
Group                          Run 19   Run 24
=============================  =======  =======
drain write data               +0.096   +0.505
dependence-plane gate enables  +0.353   +0.289
basis-row gate enables         +0.619   +0.809
other clock gate enables       +1.589   +0.722
read row into the eliminator   +0.624   +0.920
SRAM read capture              +0.532   +0.543
SRAM input pins                +2.75    +2.599
channel link inputs            +0.526   +0.521
ready output                   +1.446   +1.256
result outputs                 +2.794   +2.728
APB inputs, outputs            +6.98,   +6.915,
                               +9.91    +9.906
crossings                      +4.12,   +3.997,
                               +1.80    +1.635
synchronized resets            +2.29    +1.906
=============================  =======  =======

The plane gate enable lost 0.06 ns against run 19, and the other clock
gates 0.87 ns, still with 0.72 ns to spare. Base B keeps the base's paths.
Its compare into ``read_uncounted`` has +2.06 ns (from ``written[25]``, at
the slow corner with the run's parasitics). The spare AOI21 and inverter
add about 0.8 ns in front of the response error flop, whose worst input now
has +0.66 ns: the START refusal from the APB pattern count, a crossing
timed under its 6.45 ns maximum delay. Power fell 0.5 mW with the new placement; the
spares draw leakage only, with every input tied.

3 Not checked
=============

The release run leaves out DRC's extra rules, which passed here on all four
layouts. Density was not checked. The power table by unit and kind of the
base run is in the block specification, section 11.1. It first stopped at
the spare flops, which no clock reaches, and now counts an unused spare
flop with its leakage only.
