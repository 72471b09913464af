..
   ===========================================================================
   run_10_release_1_0_1.rst  mutant draws, new bench checks, release 1.0.1
   ===========================================================================

==========================================
Run 10: mutant draws and release 1.0.1
==========================================

Release 1.0 left three weaknesses of the tests open: one draw of mutants
below the bar, a parity flag whose latency was not checked, and faults placed
only where no two drains overlap, at most one a slice. This run strengthened
both benches, checked them against five draws of mutants on both
configurations, and rebuilt and signed off both revisions with the release
bars. No RTL and no layout changed.

1 Mutant draws
==============

The mutant check ran on both configurations with the default draw and with
seeds 1 to 4, each with its own output folder, first with the release 1.0
bench (commit 0e55181) and then with the new benches (commit c8389fb)::

   signoff run signoff/CONFIG.toml --only design,bench,mutants [--seed N] -j 3 --out ...

=============  =======  ==============  ==============  ==============  ==============
Configuration  Draw     All, 1.0 bench  All, now        Control, 1.0    Control, now
=============  =======  ==============  ==============  ==============  ==============
base           default  27 of 30        27 of 30        20 of 20        20 of 20
base           seed 1   24 of 30        28 of 30        19 of 20        20 of 20
base           seed 2   24 of 30        28 of 30        16 of 20        18 of 20
base           seed 3   26 of 30        26 of 30        17 of 20        18 of 20
base           seed 4   27 of 30        30 of 30        19 of 20        20 of 20
parity         default  27 of 30        27 of 30        20 of 20        20 of 20
parity         seed 1   25 of 30        28 of 30        19 of 20        20 of 20
parity         seed 2   24 of 30        28 of 30        17 of 20        19 of 20
parity         seed 3   26 of 30        26 of 30        17 of 20        19 of 20
parity         seed 4   27 of 30        30 of 30        19 of 20        20 of 20
=============  =======  ==============  ==============  ==============  ==============

The bars are 26 of 30 and 14 of 20. With the release 1.0 bench the draws of
seeds 1 and 2 failed on both configurations::

   FAIL  mutants      1 of 2 items passed, 386 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Every survivor was in the base logic, and the two configurations drew the
same base mutants. They were split by unit, and each was answered by a test
that fails on it, or shown to change no output. A survivor was applied by
hand to a copy of the RTL and the new check was seen to fail there and pass
on the unchanged RTL. Sixteen former survivors are now caught. Fifteen
remain, two of which tie the read enable of a macro high in different
macros, and for each the traces of every output port at every clock edge over
all twelve runs matched those of the unchanged RTL. The verification summary,
section 2, lists both groups. No new test found a fault in the frozen RTL.

The new checks sit inside existing runs, since the command takes at most
twelve. They check exact stall counts behind multi-cycle beats, closes made
alone after link gaps, the result_done edge of one-beat runs, close clusters
at the full rate, the one-cycle chan_ready rhythm of a full store, CORE_RESET
in the first three ``apb_pclk`` cycles after ``core_rst_n`` rises, LOG and
STATUS reads taken behind the run-end log writes, PATTERNS read back in
every bit, and PSLVERR and PRDATA at 0 while PREADY is 0. Five sentences
were added to the interface specification to state what these checks hold
the design to.

2 Parity bench
==============

The patched bench's macro model now records the core edge of every store
read and log write. The bench places STATUS reads so that the core takes them
at R+1, R+2 and R+3 from the faulty word's read, and checks that every run
ends exactly at the edge that interface section 6.1 gives. Flips are placed
in words written while the other drain writes, two faults in one slice,
faults in all four slices and in two slices at one edge.

The first statement of section 6.1 gave the run end as L+5 or one edge after
the last log write. The new check failed in test=log::

   BENCH FAIL: result_done rose at core edge 152406, expected 152402 (L+5 152402, W+1 150359)

That run's 65th interval is not logged, but the log still takes the four
entries one a cycle before the run may end. The RTL was right and section
6.1 was wrong. The section now counts from the edge at which the last entry
is taken (E = L+9 in that run), block specification section 3 says the
same, and the check passes. It fails with G+2 expected behind dropped
entries::

   result_done rose at core edge 152406, expected 152407 (L+5 152402, G 152405, entries 1111 dropped)

3 Bench results
===============

The results below come from the sign-off command on commit c8389fb.

=====================  ===========================  ===========================
Check                  Base                         Parity
=====================  ===========================  ===========================
bench                  16 of 16 items, 12 runs      15 of 15 items, 11 runs
RTL run time, total    11.3 s                       15.0 s
gatesim                24 of 24 items               22 of 22 items
coverage               586 of 586 lines, 239 of     not judged
                       239 branches
=====================  ===========================  ===========================

4 Release run
=============

Release 1.0.1 is commit 73c7003. ``make signoff SIGNOFF_CORES=8
SIGNOFF_ARGS=--release`` ran in a fresh clone of it with an empty build
folder, in 45 minutes on eight threads. It built both layouts from the
sources, ran the own checks and the floorplan checks on both, compared the
final layouts with the committed digests, built the views and ran the
sign-off command with its release bars on each configuration::

   make signoff: 12 passed, 0 failed

Both rebuilt final DEFs are bit for bit those of runs 07 and 08, and the
GDS files equal theirs once the writing dates are zeroed. The digests, from
``runs/layout_digests.txt`` and ``make layout-digests``, are listed below.

========  ===========  =============  ==================================================================
Revision  File         Digest of      SHA-256
========  ===========  =============  ==================================================================
base      6_final.def  file           3d9b58964cf8e0a5b47e3f8ceb244bee78ebb8cfe75f37b3a7b4e1fea048b9b9
base      6_final.gds  dates zeroed   16cdf4108cbf3f6b1cd367c2552062472c84735a66778f9cb7c1963f4dbfc713
parity    6_final.def  file           fc57df5a32869662dd6bcb4792f93384bcdc84e8f249ca127ccbfe3fca976a37
parity    6_final.gds  dates zeroed   f1cbf21d0bdbc498fa29e52fe0dc1346d67e69a82671a34e49b2f9d9e31d4145
========  ===========  =============  ==================================================================

The verdict lines of the two release runs were::

   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  drc          3 of 3 items passed, 835 s
         note: the kit's extra rules were not run: this is a release of
         over 10,000 cells
         note: density was not checked
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hollyhock_xmisr: 30 passed; not applicable: frozen,
   rebuilt, levels, faults

and for the parity revision::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hollyhock_xmisr_parity: 31 passed; not applicable: rebuilt,
   levels, faults

Every recorded figure came out as in ``runs/signoff.csv`` to the digits
that the file holds (setup slack +0.737 and +0.442 ns, hold slack +0.055
and +0.070 ns, power 134.63 and 134.89 mW, 80,519 and 81,279 synthesized
cells, 346 cells added by the ECO), so the file was not written again.

The release DRC leaves out the kit's extra rules, which passed in the whole
runs 07 and 08, and no run checked density. Metal fill and density are left
to the chip. Continuous integration (``make ci``) passed on commit c8389fb
in a fresh clone in 724 s, with the parity configuration's mutant check.
