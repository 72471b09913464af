..
   ===========================================================================
   run_15_release_1_1.rst    release 1.1 from a clean checkout
   ===========================================================================

=====================================
Run 15: release 1.1
=====================================

Release 1.1 is commit c4ce940. It was cloned into a fresh folder with an
empty build folder and built and judged with the release bars::

   make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release

The run took 40 minutes. It rebuilt both revisions from the sources: synthesis, the base layout,
the own checks, the parity ECO on the base, the layout digests, the parity
checks and equivalence, the views of both revisions, the whole sign-off run
of each and the power table with its failure test. Both final DEFs, and both
GDS files with their writing dates zeroed, equal the digests of run 14 in
``runs/layout_digests.txt``, so the figures of run 14 hold for the release
and ``runs/signoff.csv`` was not rewritten.

The verdicts are listed below::

   SIGNOFF PASS hollyhock_xmisr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 13 passed, 0 failed

The record check compared every main figure with ``runs/signoff.csv``
(16 of 16 for the base). At a release the sign-off command runs DRC without
the kit's extra rules above 10,000 cells; those passed in the whole runs of
run 14. Density was not checked, and the GDS has no fill. At a release the
extra bench of ``tests/extra/`` does not count, and the mutant check met its
bars with the locked bench alone.

The continuous integration run, ``bash .ci/run`` in a fresh clone of the same
commit with an empty home folder, passed its nine steps in 11 min 56 s.
