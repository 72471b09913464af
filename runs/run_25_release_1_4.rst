..
   ===========================================================================
   run_25_release_1_4.rst  release run of release 1.4
   ===========================================================================

===============================
Run 25: release run of 1.4
===============================

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release`` ran in a fresh
clone of commit b89b374 with an empty ``build/``. It rebuilt the four
configurations from the sources, ran the own checks, the equivalence
proofs, the layout digests and the views, and the sign-off command with
the release bars on each, in 1 hour 42 minutes::

   make signoff: 20 passed, 1 failed

1 Results
=========

Every layout came out bit for bit as in run 24 (``layout-digests: pass``,
the GDS compared with its writing dates zeroed). The sign-off runs ended::

   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hollyhock_xmisr_parity_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check held every figure to run 24. The lock check is not
applicable in a clone that has no locked copies beside it, so a second
clone next to them was checked: ``LOCK PASS``, and ``lock`` passed for all
four configurations. The views of all four were built. A revision B's LEF
differs from its revision's only in a few Metal5 obstructions (integration
notes, section 9.1).

2 The failed step
=================

The power table stopped at the first spare flop::

   power_by_unit: no clock port of core_clk apb_pclk reaches spare_i000_flop_0

The table's script requires every flop to be reached by a clock, and the
spare flops keep their clocks on their islands' ties. Commit 2e749ed counts
an unused spare flop with its leakage alone and still stops at any other
unclocked flop. In the same clone, checked out at that commit, which besides that script
adds only the spare picture's script and make target and documents, the
step passed with its failure test::

   total                       23.20            30.32      10.30           9.18   27.75  100.75
   6 passed, 0 failed

Release 1.4 is therefore commit 2e749ed: its layouts and sign-off runs are
those of this run, and its power table is the step run again.
