# ============================================================================
# keep_parity.tcl     hold the parity capture flops for the parity change
# ============================================================================

# Nothing reads the parity capture flops in the base revision, and the
# floorplan step removes logic whose outputs nothing uses. They are held
# with dont_touch until the floorplan hook releases them, because the clock
# tree builder stops at a flop under dont_touch.
set parity_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_store.read_parity* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr parity_flops
  }
}
puts "keep_parity: $parity_flops parity capture flops held"
if {$parity_flops != 12} {
  error "keep_parity: expected 12 parity capture flops, found $parity_flops"
}
