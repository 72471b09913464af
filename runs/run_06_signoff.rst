..
   ===========================================================================
   run_06_signoff.rst     whole sign-off run of the frozen design
   ===========================================================================

===================================
Run 06: sign-off of the base design
===================================

Run 05 showed that the twelve parity read-capture flops did not reach the
netlist: synthesis dropped them as unread, and, once a keep attribute held
them there (commit e79770f), the floorplan step removed them as dead logic.
A hook after synthesis now holds them under dont_touch through that step and
the floorplan hook releases them (commit a219844), so the clock tree builder
treats them as any other flop. The routed netlist has all twelve beside the
twelve parity write-data flops.

The layout was built by ``make layout NUM_CORES=10`` from the sources of
commit a219844, and judged by one whole run of
``signoff run signoff/hollyhock_xmisr.toml -j 12 --record`` with the extra
DRC rules left on. Its verdict line and main figures were::

   PASS  drc          3 of 3 items passed, 3162 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_link_rate_pct=100 synth_cells=80519 die_area_um2=3.9266e+06
   power_mw=134.63 period_ns=7.14 setup_slack_ns=0.73729 hold_slack_ns=0.05483
   SIGNOFF PASS hollyhock_xmisr: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The figures of runs 05 and 06 are compared below.

=====================================  ================  ================
Figure                                 Run 05            Run 06
=====================================  ================  ================
registers on core_clk                  14,909            14,921
setup / hold slack, flow (ns)          +0.666/+0.043     +0.882/+0.066
setup / hold slack, sign-off (ns)      +0.610/+0.048     +0.737/+0.055
macro clock lead, extracted (ns)       0.19 to 0.39      0.15 to 0.46
global routing edges over capacity     0                 0
detailed routing violations            0                 0
standard cells after routing           92,764            91,953
static drop VDD / VSS (sign-off)       0.12 % / 0.17 %   0.17 % / 0.12 %
=====================================  ================  ================

The own checks ran on the same layout (``make own-checks``, 5 passed): eight
chains of 1,888 and 1,889 flops shifted without a wrong bit, no control
output unknown after reset in RTL or netlist, no TopMetal2 shape, capture
setup and hold met at both corners (hold +0.148 ns at slow, +0.064 ns at
fast), and register clock-pin slew at most 42 ps at the typical corner. The
floorplan check passed (utilization 52.09% at placement start).

Not checked: the static drop with the chip's real feed, since the feed
points assume TopMetal2 straps every 200 um a net; the parity revision.
