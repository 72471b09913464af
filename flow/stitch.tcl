# ============================================================================
# stitch.tcl          scan chains after global placement
# ============================================================================

# Chains are stitched by location, so they wait for the placed flops.  The
# lockup latches and ties they add come after the grid and need its supplies.
if {$::env(SCAN)} {
  source [file dirname [info script]]/scan_stitch.tcl
  source [file dirname [info script]]/scan_ports.tcl
  global_connect
}
