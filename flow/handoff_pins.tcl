# ============================================================================
# handoff_pins.tcl    signal pin order along the block's edges
# ============================================================================

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]
set die   [$block getDieArea]

# Each pin goes to the nearest edge. Positions are pin centres, and the
# order runs from the west end of the south and north edges and from the
# south end of the west and east edges.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "handoff_pins: [$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set along [expr {$edge in {south north} ? $x : $y}]
  lappend pins [list $edge $along [[$box getTechLayer] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$bterm getName]]
}

set channel [open $::env(VIEW_DIR)/${top}_pins.txt w]
puts $channel [format "# %-6s %5s  %-7s %9s %9s  %s" edge order layer x_um y_um port]
foreach edge {south west north east} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin - - layer x y name
    puts $channel [format "  %-6s %5d  %-7s %9.3f %9.3f  %s" $edge [incr order] $layer $x $y $name]
  }
}
close $channel
puts "handoff_pins: [llength $pins] signal pins"
