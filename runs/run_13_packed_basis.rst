..
   ===========================================================================
   run_13_packed_basis.rst  gated layout with a packed basis
   ===========================================================================

=========================================
Run 13: gated layout with a packed basis
=========================================

Run 12's two faults were fixed: the basis is a packed array of rows, and the
crossing entry for chains that end in the APB domain comes first. The layout
was rebuilt with ``make layout NUM_CORES=8`` and the whole sign-off run was
started on it with its own output folder. Every check passed except the
crossings, which ran with the old entry order and passed once it was changed
(``--only crossings``, 9 of 9), and DRC, whose extra rules were still running
after 25 minutes when the run was stopped for run 14::

   PASS  rtl          6 of 6 items passed
   PASS  slack        51 of 51 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed

The workload power is 91.74 mW, and the routed layout holds 78,463 cells. At
the slow corner the worst setup slack is 0.146 ns, on the drain's write data
from the drain's buffer select through the row select to the flops beside the
macro pins, with a NAND4 driving 81 fF over 1.4 ns on the way. The clock
gates' enables have 0.789 ns (dependence planes), 0.813 ns (basis rows) and
1.273 ns (snapshot buffers). Register skew at the slow corner grew from 0.446
ns in release 1.0.1 to 0.703 ns.

The clock gates stood where the placer left them, near their enable logic.
Measured on the placed design, a gate was on average 246 um and at most 659 um
from the middle of its registers, so its subtree first crossed that distance.
Run 14 places each gate at the middle of its registers before the tree.

The parity ECO on this base added 346 cells and moved none, proved
EQUIVALENT to the patched RTL, and its sign-off run passed every check up to
the bench before it was stopped for run 14, with 92.10 mW on the workload.

The mutant check of the base over seeds 1 to 4 passed on every draw (28, 27,
26 and 30 of 30; 20, 18, 19 and 20 of 20). One survivor lies in the changed
logic: with plane_live[17] stuck at 1 in its plane select, plane 17 of slice 0
is clocked on every plane enable (verification summary, section 2).
