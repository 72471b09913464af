..
   ===========================================================================
   run_04_three_snapshot_layout.rst   layout and full sign-off, three buffers
   ===========================================================================

=============================================
Run 04: three snapshot buffers, full sign-off
=============================================

The netlist with three snapshot buffers a slice (commit 544a18a, 15,084
flops) was laid out with ``make NUM_CORES=8 layout`` and given one whole
sign-off run. Against run 03 the flow changed as follows.

- The outline was derived again (``make outline``): 2304.52 x 1728.39 um at
  52 %, against 2176.24 x 1632.18 um, and placement started at 52.09 %.
- The scan_en tree nets no longer share their buffers' names, and the scan
  ports get a buffer after stitching (run 03).
- Each macro tap is tried with its wire, straight and through a buffer of
  the macro's own, which brought the macro leads from 0.02 to 0.43 ns to
  0.24 to 0.35 ns after extraction.
- The routing stage lowers the global routing reserve to 0, and global
  routing ends with no edge over capacity.

The first layout of this netlist passed the timing checks of sign-off
(setup +0.528 ns, hold +0.061 ns). Its full run stopped at the structure
check, which found the scan_in buffers undriven and the scan_in nets with
two drivers in the netlist, though not in the DEF::

   fail undriven: 8 undriven nets and pins ...: scan_in_buffer_0.A, ...
   fail drivers: 8 nets with drivers that can fight ...: scan_in[0], ...

``scan_ports.tcl`` had moved each port to a new net, and the netlist writer
gives a port the name of its first net. The port now keeps its net, and
the pins on it move behind the buffer. That run was stopped and the layout
built again. The whole run below is on that layout.

The layout figures are listed below.

=====================================  ==============  ==============
Figure                                 Run 03          Run 04
=====================================  ==============  ==============
die (um)                               2176 x 1632     2305 x 1728
setup slack, flow (slow)               n/a             +0.815 ns
hold slack, flow (fast)                n/a             +0.046 ns
setup / hold slack, sign-off           +0.237/+0.049   +0.621/+0.038
global routing edges over capacity     91              0
detailed routing violations            0               0
standard cells after routing           n/a             92,718
cell area over row area                n/a             55.1 %
macro clock lead (slow)                0.02 to 0.43    0.24 to 0.35 ns
=====================================  ==============  ==============

The whole run took 55 minutes, most of them in DRC with the extra rules,
and ended as follows::

   PASS  lvs          10 of 10 items passed, 908 s
   PASS  drc          3 of 3 items passed, 3304 s
   figures: ... power_mw=135.32 period_ns=7.14 setup_slack_ns=0.62109
   hold_slack_ns=0.038278 ...
   SIGNOFF FAIL hollyhock_xmisr (not signed off): 25 passed; failed: rtl,
   structure, crossings, ir, record; not applicable: frozen, rebuilt,
   levels, faults

Every timing, layout and deck check passed, DRC with the extra rules and
no waiver. The five failures are these.

=========  ============================================================
Check      Finding
=========  ============================================================
rtl        3,437 of 15,068 registers differ from the RTL, all through
           the registers of ``xmisr_xalloc``, because the RTL changed
           (commit c22b82a) after this netlist was synthesized; run 05
structure  ``scan_lockup_0`` and ``_1`` are latches not listed under
           ``[[allow]]``; ``apb_paddr[1:0]`` are unread inputs
crossings  3,335 crossings with no ``[[crossing]]`` entry (reset
           synchronizers, the handshake and the held APB data)
ir         error: the feed point at (443.78, 100) lies on no wire of
           VDD, because some TopMetal1 straps over the macro gaps are
           short; points are now written only where a strap reaches
record     ``runs/signoff.csv`` has no row yet (``--record``)
=========  ============================================================

The size figure of this run (80,613 cells) was read from the netlist of run
05, which was synthesized while the decks were still running. Not checked
here: density (not asked for), the antenna rules of the stricter deck.
