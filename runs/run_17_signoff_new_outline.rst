..
   ===========================================================================
   run_17_signoff_new_outline.rst  whole sign-off runs in the new outline
   ===========================================================================

==============================================
Run 17: whole sign-off runs in the new outline
==============================================

The layouts of run 16, with the configuration of commit 0aedb06, were
judged by a whole sign-off run of each revision, each with its own output
folder and ``--record``, which wrote ``runs/signoff.csv``::

   signoff run signoff/hollyhock_xmisr.toml -j 8 --record --out ...
   signoff run signoff/hollyhock_xmisr_parity.toml -j 8 --record --out ...

The base layout was built again in the project's build folder with the
committed settings (the drop share of the floorplan review changes only the
placement's own check), and its DEF has the SHA-256 of run 16
(``9b6073af...``).

1 Verdicts
==========

The verdicts are listed below::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: rebuilt, levels, faults, record

DRC ran with the kit's extra rules (862 rules, 3,384 s on the base and
3,086 s on the parity revision) and found no marker. Density was not checked, and the GDS has no fill. The
mutant check met its bars on the default draw with the locked bench (base
27 of 30 and 20 of 20; parity 27 of 30 and 20 of 20), coverage is 100% of lines
(593) and branches (236), and the bench passed on the RTL and on the
synthesized and final netlists from three random starts and from all ones
(gate-level simulation, 24 of 24 on the base, 22 of 22 on the parity
revision).

2 Figures
=========

The main figures of release 1.1 (run 14) and release 1.2 (run 17) are
listed below.

====================================  ==============  ==============  ==============  ==============
Figure                                Base, 1.1       Base, 1.2       Parity, 1.1     Parity, 1.2
====================================  ==============  ==============  ==============  ==============
die area                              3,926,620 um2   3,708,431 um2   3,926,620 um2   3,708,431 um2
worst setup slack, slow               +0.321 ns       +0.538 ns       +0.319 ns       +0.239 ns
worst hold slack                      +0.048 ns       +0.008 ns       +0.053 ns       +0.009 ns
power on the workload                 91.83 mW        91.94 mW        92.18 mW        92.31 mW
static drop                           0.19 % VDD      0.12 %          0.19 % VDD      0.12 %
routed wire length                    6,035,710 um    6,013,754 um    6,084,980 um    6,061,728 um
standard cells after routing          78,063          77,659          78,358          77,957
====================================  ==============  ==============  ==============  ==============

The worst setup path of the base is the drain's write data into a store
macro's data flops, as in release 1.1. The worst paths of the base, timed
again by ``make worst-paths`` from the run's layout and parasitics and held
to the command's reports within 3 ps, are listed below, with the SRAM,
wire and logic shares of each.

.. include:: run_17_worst_paths.inc

The worst hold path in every mode but func is an APB data input into a
golden value register at the fast corner (+0.008 ns). The parity
revision's worst setup path runs from the read track's macro field of slice
3 into the eliminator's row register (+0.239 ns), through the read check's
taps (block specification, section 9.4).

3 Parity layout and own checks
==============================

The parity revision was built again in the project's build folder after
the whole runs, and its equivalence proof was started with six threads.
The proof's make call counts the thread count among the ECO's settings, so
it redid the ECO with six threads while the parity revision's own checks
were reading the layout, and the clock report stopped on a SPEF that was
being written::

   [ERROR STA-1670] build/parity/6_final.spef line 1543198, syntax error

The ECO gave the same DEF with six and with eight threads (``d333493b...``).
It was run once more with eight threads, and then, one after the other,
the equivalence proof (EQUIVALENT against the patched RTL), the own checks
of the parity revision and the views of both revisions. The layout digests
of both revisions were written to ``runs/layout_digests.txt``.
