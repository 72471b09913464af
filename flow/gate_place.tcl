# ============================================================================
# gate_place.tcl      clock gates beside the registers they clock
# ============================================================================

# Each clock gate goes to the middle of its registers before the tree is
# built, so that its subtree stays local and the enable wire, not the gated
# clock, crosses any distance. The placer leaves a gate near its enable
# logic, up to 660 um from its registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0
set total 0.0

foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue

  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue

  set master [$inst getMaster]
  set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  set total [expr {$total + double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

detailed_placement
check_placement -verbose
puts [format "gate_place: %d clock gates moved to the middle of their registers, %.0f um on average" \
  $moved [expr {$moved ? $total / $moved : 0}]]
