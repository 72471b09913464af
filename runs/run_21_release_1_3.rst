..
   ===========================================================================
   run_21_release_1_3.rst    release 1.3 from a clean checkout
   ===========================================================================

=====================================
Run 21: release 1.3
=====================================

Release 1.3, the 155 MHz grade, is commit 9a329df. It was cloned into a
fresh folder with an empty build folder and built and judged with the
release bars::

   make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release

The run took 56 minutes. It rebuilt both revisions from the sources:
synthesis for 6.45 ns, the base layout, the floorplan check, the own
checks, the parity ECO on the base, the layout digests with their failure
test, the parity floorplan check and its failure test, the parity own
checks and equivalence, the views of both revisions, the whole sign-off
run of each and the power table with its failure test. Both final DEFs,
and both GDS files with their writing dates zeroed, equal the digests of
run 20 in ``runs/layout_digests.txt``.

The verdicts are listed below::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: 13 passed, 0 failed

The record check compared every main figure with ``runs/signoff.csv``
(16 of 16 for the base, 17 of 17 for the parity revision): setup +0.096 ns
at 6.45 ns, hold +0.022 ns, 101.22 and 101.59 mW, 347 ECO cells. The
outline goal read 3,708,431 um2 against the cap of 3,708,432 um2. The
clone lay in a folder without the locked copies beside it, so the lock
check found nothing to compare there. A second fresh clone of the same
commit beside the locked copies passed ``signoff lock`` and the lock check
of both configurations (3 of 3 and 2 of 2).

At a release the sign-off command runs DRC without the kit's extra rules
above 10,000 cells. Those passed in the whole runs of run 20. Density was
not checked, and the GDS has no fill. At a release the extra bench of
``tests/extra/`` does not count, and the mutant check met its bars with the
locked bench alone (27 of 30 and 20 of 20 on each revision; on the parity
revision one control mutant was set aside by the command).

The continuous integration run, ``bash .ci/run`` in a fresh clone of the same
commit with an empty home folder, passed its nine steps in 19 min 7 s after
the release run had ended.
