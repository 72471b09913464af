# ============================================================================
# clock_detach.tcl    macro clock pins off before the tree
# ============================================================================

# The macros are clocked ahead of the registers, so they are kept out of the
# balanced tree and hung on an earlier tap of it afterwards.
set block [ord::get_db_block]
set ::macro_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet]
  dict set ::macro_clock_nets [$inst getName] [$net getName]
  disconnect_pin [$net getName] [$inst getName]/$::env(MACRO_CLOCK_PIN)
}
puts "clock_detach: [dict size $::macro_clock_nets] macro clock pins taken off the tree"
