# ============================================================================
# stitch.tcl          scan chains and spare cells after global placement
# ============================================================================

# Chains are stitched by location, so they wait for the placed flops.  The
# lockup latches and ties they add come after the grid and need its supplies.
# The spare islands follow the chains, so that no spare flop joins one.
if {$::env(SCAN)} {
  source [file dirname [info script]]/scan_stitch.tcl
  source [file dirname [info script]]/scan_ports.tcl
}
source [file dirname [info script]]/spares.tcl
global_connect
