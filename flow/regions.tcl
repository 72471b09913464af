# ============================================================================
# regions.tcl         region of the APB register file
# ============================================================================

# The APB register file stays in the southwest corner by its own pins, so
# that the long wires are the few handshake nets and not the APB bus.  The
# placer keeps other cells out of a region, so the square is sized to the
# members at the density of the corner.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match u_apb_regs.* [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 903 "no cell of the APB register file found"
}
set size [expr {round(sqrt($area / $::env(APB_CORNER_DENSITY)))}]

set region [odb::dbRegion_create $block apb_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $size}] [expr {[$core yMin] + $size}]
set group [odb::dbGroup_create $region apb_corner]
foreach inst $members {
  $group addInst $inst
}
puts [format "apb_corner: %d cells in %.0f um square" [llength $members] \
  [expr {double($size) / [$block getDbUnitsPerMicron]}]]
