..
   ===========================================================================
   run_31_release_1_6.rst  release run of release 1.6
   ===========================================================================

===============================
Run 31: release run of 1.6
===============================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit f24694a
with an empty ``build/``. It was first called with ``SIGNOFF_ARGS="--release
--record"``. Its 25 build and check steps passed in 40 minutes: the six
layouts, the floorplan and own checks, the new held-mask check of both
revisions B, the equivalence proofs, the layout digests and the views. The
sign-off command then refused all six runs, because a release compares its
figures with the record and cannot write it::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The steps after the runs (power table and endpoint slack) failed for want
of their results. The six sign-off runs and the steps after them were then
run in the same clone and build with ``SIGNOFF_ARGS=--release`` and
``SIGNOFF_STEPS=`` (the build steps left out, as they had passed), two runs
at a time, in 1 hour 26 minutes::

   make signoff: 9 passed, 0 failed (2 sign-off runs at a time)

1 Results
=========

Every layout came out bit for bit as committed (``layout-digests: pass``):
the base, the parity revision and the derivative's two as in release 1.5,
and both revisions B as in run 30. The held-mask check found every net of
both revisions B equal to its revision's on Cont, Via3, Metal4, Via4, Metal5
and the top masks. The sign-off runs ended::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_deep_parity: 30 passed; not applicable: lock, rebuilt, levels, faults

Both revisions B passed the frozen check with the wider list of held masks
(15 of 15), and their figures equal those of run 30 (setup +0.287 and
+0.284 ns, hold +0.012 ns, 100.67 and 101.04 mW), as does the slack at the
change's register inputs (``make eco-endpoints``: the response error flop
+0.463 ns of setup on base B). The release bars run DRC
without its extra rules, which passed on the same layouts in run 30. The
lock check is not applicable in a clone with no locked copies beside it,
and ``signoff lock`` passed in the checkout that has them (``LOCK PASS``).

The figures of both revisions B were then written to ``runs/signoff.csv``
by runs of their own with ``--record``, in the checkout whose layouts have
the same digests, with every check but drc, lvs, coverage, mutants and
gatesim, which give no figure (25 passed on each). Against release 1.4's
record, base B's setup moved from +0.2883 to +0.2874 ns, its wire from
5.9890 to 5.9895 m and its power from 100.669 to 100.671 mW, and parity
B's setup from +0.2849 to +0.2842 ns.

In this run's views, each revision B's LEF has the same size, pins, pin
shapes, antenna figures and obstructions as its revision's, and only the
order of the pins differs (integration notes, section 9.1).

CI on the landing
-----------------

The landing's CI on ac9ad78 failed after 362 s with exit code 1, and its
output was not kept, so the failing step is not known. When the failure
was found, the machine's disk had 1.5 GB free, because the release run's
build (27 GB) and older clones were still on it, while a CI run takes
about 2.5 GB in ``build/``. That is the likely cause. The old builds were removed (70 GB free), and ``bash .ci/run``
in a fresh clone of ac9ad78 then passed 19 of 19 steps in 15 min 52 s.
``.ci/run`` now prints the free space first and stops with a plain message
below 4 GB, so a full disk shows as such. It stops on a demanded 1,000 GB
(``CI_FREE_GB=1000``), which shows the check failing.
A fresh clone of 89ade6c, which has the new check, passed 19 of 19 in
15 min 38 s with 95 GB free.
