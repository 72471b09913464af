# ============================================================================
# rows.tcl            row cutting around macros and the keep-out
# ============================================================================

source [file dirname [info script]]/plan.tcl

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# Rows that reach into the keep-out are shortened to end at its west edge,
# so no cell and no rail lands there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keepout [keepout_box [microns [$block getDieArea]]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $kx0 || [$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
  set site  [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($kx0 - $x) / $pitch}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
  }
}

# ----------------------------------------------------------------------------
# Utilization at the start of placement
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set line [format "utilization at placement start: %.2f %% (cells %.0f um2, rows %.0f um2)" \
  [expr {100 * $cell_area / $row_area}] [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
puts $line
file mkdir $::env(FLOW_BUILD)/reports
set channel [open $::env(FLOW_BUILD)/reports/floorplan_utilization.txt w]
puts $channel $line
close $channel
