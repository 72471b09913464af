..
   ===========================================================================
   run_12_gated_first_layout.rst  first layout of the gated RTL
   ===========================================================================

==========================================
Run 12: first layout of the gated RTL
==========================================

The first layout of the release 1.1 RTL (run 11's six changes, with the basis
held as an unpacked array of rows) was built with ``make layout
NUM_CORES=8`` and judged by the sign-off command's power check alone, with
its own output folder, before the whole run::

   signoff run signoff/hollyhock_xmisr.toml --only power --out .../power1
   PASS  power        4 of 4 items passed, 151 s
   figures: power_mw=92.624

The power check needs a routed layout, and the whole flow takes about four
minutes on eight threads, so each candidate of this release was routed and
judged by the power check rather than at global route. The goal of 105 mW
was met at the first layout, 42.0 mW below release 1.0.1. Synthesis gave 66,581 standard cells against 80,519, and the routed
layout 79,189 cells against 91,953, with the worst slow-corner setup slack of
the flow's report at 0.323 ns (a recovery path of scan_mode, which sign-off
holds at 0) and no overflow or router violation.

The whole sign-off run on this layout found two faults::

   ERROR rtl          0 of 1 items passed
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  crossings    6 of 9 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_cdc.u_core_reset_release.stage2 (apb_clk) to scan_out[2] (core_clk)
         fail qualified/u_apb_regs.patterns: scan_out[0] takes u_apb_regs.g_golden[*].value ...

1. The basis rows, written from one process a row, made the sign-off reader
   infer a memory for the unpacked array. The basis became a packed array
   of K rows, which keeps every row a plain register.
2. The chains are stitched by location, and the new placement ended three
   chains on APB-domain registers that the earlier entries of the crossing
   list take first: golden values, the held address and the core-reset
   release synchronizer. The entry for chains that end in the APB domain
   now comes first and names those registers.

A sub-make of the floorplan check also ran without the pinned core count and
rebuilt synthesis, floorplan and placement under the finished layout. Every
sign-off step now passes the core count (commit cba98df).

The layout of run 13 takes these fixes. Its figures replace these, and the
power of this layout is not carried into the documents.
