..
   ===========================================================================
   run_09_release.rst     release 1.0 of both revisions
   ===========================================================================

===============================
Run 09: release 1.0
===============================

Release 1.0 is commit 44afe04, the commit of runs 07 and 08 with their
records. Both revisions were rebuilt and judged by one ``make signoff
SIGNOFF_CORES=8 SIGNOFF_ARGS=--release`` in a fresh clone of that commit.
The make file built the base's layout from the sources, ran the floorplan
check and the own checks on it, made the parity revision by its ECO on that
base, ran the floorplan check in its parity form, the check's failing-input
test and the own checks on the parity layout, built the hand-off views of
both revisions, and ran the sign-off command with its release bars on each
configuration. Its summary line was::

   make signoff: 10 passed, 0 failed

Both rebuilt final DEFs have the same SHA-256 as those of runs 07 and 08,
and the ECO wrote the same list of removed cells as the committed one.

The verdict lines of the two release runs were::

   PASS  drc          3 of 3 items passed, 1041 s
         note: the kit's extra rules were not run: this is a release of
         over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hollyhock_xmisr: 30 passed; not applicable: frozen,
   rebuilt, levels, faults

and for the parity revision::

   PASS  frozen       7 of 7 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hollyhock_xmisr_parity: 31 passed; not applicable: rebuilt,
   levels, faults

At a release the record check compares the run's figures with
``runs/signoff.csv``, written by the whole runs of 07 and 08, and every
figure lay within its 2 %. The DRC extra rules, which a release of this size
leaves out, passed in those whole runs. Nothing is open in ``signoff/``.
