..
   ===========================================================================
   run_32_views_of_delivered_layouts.rst  clock and pin figures of release 1.6
   ===========================================================================

===============================================
Run 32: views of the delivered layouts
===============================================

The integration notes gave the insertion delays and the pin timing of the
release 1.3 base, which release 1.4 placed again with its spare islands,
and the power of run 20. This run rebuilt the four released configurations
on a new machine and measured the figures on them. No source, flow script,
setting or limit changed, and the two scripts of section 2 are new and read
only the views.

``make layout``, then ``make parity-layout revb-layout parity-b-layout`` and
``make views VIEWS_REVISIONS="base parity base_b parity_b"``, all with
``NUM_CORES=8``, ran in the checkout at commit 3cfd0d8 with an empty
``build/``, in 10 minutes. Every layout came out bit for bit as committed::

   python3 scripts/layout_digest.py base=build/flow parity=build/parity \
     base_b=build/revb parity_b=build/parity_b --expect runs/layout_digests.txt
   layout digest: DEF and GDS of 4 revisions equal runs/layout_digests.txt

Every view check of the four passed (``PASS lef`` to ``PASS corners``). The
derivative's two configurations were not built in this run.

1 Insertion delay
=================

The clock insertion views (``hollyhock_xmisr_CORNER_clocks.txt``) of the
four gave the figures below for the core_clk registers at the slow corner,
against the figures of the release 1.3 base that the notes held.

===============  ==========  ===============  ===============  ===============
Configuration    Registers   Registers (ns)   SRAM clocks      APB registers
                                              (ns)             (ns)
===============  ==========  ===============  ===============  ===============
release 1.3      14,980      1.699 to 1.928   1.381 to 1.598   0.994 to 1.117
base             14,980      1.583 to 1.841   1.181 to 1.483   1.005 to 1.098
parity           14,972      1.585 to 1.850   1.180 to 1.488   1.005 to 1.098
base B           14,981      1.583 to 1.841   1.181 to 1.483   1.005 to 1.098
parity B         14,973      1.585 to 1.850   1.180 to 1.488   1.005 to 1.098
===============  ==========  ===============  ===============  ===============

The delivered tree is 0.09 to 0.12 ns earlier at the registers and 0.11 to
0.20 ns earlier at the SRAM clocks than the figures that a chip team would
have balanced to. Integration notes section 5.1 now gives the base's
figures at all three corners and says this.

2 Pin timing and view slack
===========================

``make views-figures`` writes the figures of this section to
``figures.txt`` in each views folder. ``scripts/pin_timing.py`` read the
slow timing model of each configuration at the first index of each setup
and delay table, the larger of rise and fall, and gives a bus as the range
over its bits. The models of parity,
base B and parity B differ from the base's by at most 0.011 ns on any arc.
Some lines of the base::

   chan_valid           setup_rising         core_clk   0.335
   chan_ready           rising_edge          core_clk   2.596
   apb_prdata           rising_edge          apb_pclk   1.495 to 1.793
   core_clk             minimum_period       core_clk   6.173

``scripts/views_slack.tcl`` read each configuration's netlist, parasitics
and constraints views into OpenSTA, at the slow corner with the maximum
parasitics and at the fast corner with the minimum parasitics::

   views_slack base     slow_1p08V_125C  func    setup +0.278 hold +0.238
   views_slack base     fast_1p32V_m40C  func    setup +1.771 hold +0.057
   views_slack base     fast_1p32V_m40C  shift   setup +19.442 hold +0.011
   views_slack parity_b slow_1p08V_125C  func    setup +0.273 hold +0.239

Against sign-off (runs 24 and 30) the views read 11 ps less setup slack in
all four configurations and the same hold slack within 1 ps. The release
1.3 views had read 22 ps more setup slack than sign-off.

Both scripts were seen to fail: ``views_slack.tcl`` with a constraints view
that does not exist and with no corner set, ``pin_timing.py`` on an empty
file and on a model cut off after 200,000 bytes. A first draft of the slack
script read the timer's internal worst-slack command, which printed 0.000
for every case, and the figures are from ``worst_slack``. The make target
gave the same slack lines as the scripts run by hand.

3 Not done
==========

No sign-off run was made, since every layout equals the one that release
1.6 signed off. The power figures of the notes are those of runs 24, 25
and 30 on the same layouts; the workload was not run again, and no power
figure was taken at 140 MHz.
