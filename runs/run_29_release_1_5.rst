..
   ===========================================================================
   run_29_release_1_5.rst  release run of release 1.5
   ===========================================================================

===============================
Run 29: release run of 1.5
===============================

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release`` ran in a fresh
clone of commit 5c01b27 with an empty ``build/``. It rebuilt the six
configurations from the sources, ran the floorplan and own checks, the
equivalence proofs, the layout digests and the views, then the sign-off
command with the release bars on each, two at a time (``SIGNOFF_JOBS`` on
this machine's 47 GB), and the power table, in 1 hour 43 minutes::

   make signoff: 31 passed, 0 failed (2 sign-off runs at a time)

1 Results
=========

Every layout came out bit for bit as committed (``layout-digests: pass``):
the four released configurations as in release 1.4, and the derivative and
its parity revision as in runs 27 and 28. The sign-off runs ended::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_deep_parity: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv``, the
derivative's to run 28. The floorplan check passed on the base, the parity
revision, the derivative and its parity revision, and its damaged copies
failed as they must. The own checks passed on all six layouts, every final
netlist was proved equivalent to its RTL, and the views of all six were
built and checked. The lock check is not applicable in a clone with no
locked copies beside it, and ``signoff lock`` passed in the checkout that
has them (``LOCK PASS``).

2 Timing of the run
===================

The builds and checks took 37 minutes, and the six sign-off runs about 65
minutes in three pairs: the base and parity, the two revisions B, then the
derivative and its parity revision. With two runs side by side the
highest reading of used memory was 36 GB of 47. Release 1.4's run of four
configurations, with its sign-off runs one after another, took 1 hour 42
minutes.

Commits after 5c01b27 change only documents and run records, so release
1.5 is the commit that records this run.
