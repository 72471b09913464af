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

# One a store macro
set master [[ord::get_db] findMaster $::env(STORE_MACRO)]
set store_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $master && [string match *u_store* [$inst getName]]} {
    incr store_macros
  }
}
if {$parity_flops != $store_macros} {
  error "keep_parity: expected $store_macros parity capture flops, found $parity_flops"
}
