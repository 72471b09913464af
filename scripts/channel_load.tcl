# ============================================================================
# channel_load.tcl    nets across the channels between macro rows
# ============================================================================

# A channel lies between two store macro rows whose pin edges face each
# other. At each cut, a net is counted when the span of its pins crosses the
# cut and one of its pins lies in the channel or in one of its two rows. Nets
# that detour are not seen, and the track figure holds only the horizontal
# layers above Metal1.

read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch 0.42
set layers {Metal3 Metal5}
set cuts  $::env(CHANNEL_CUTS)

# Store macro rows, south to north
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_store* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set rows [lsort -unique -real -index 0 $rows]
if {[llength $rows] != 4} {
  error "channel_load: [llength $rows] store macro rows, expected 4"
}

# Pin centres of every signal net
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $pins] > 1} {
    lappend nets $pins
  }
}

puts [format "%-8s %8s %8s %8s %8s %8s %7s" channel cut inside entering total tracks share]
foreach {name lower upper} {A 0 1 B 2 3} {
  set row_low  [lindex $rows $lower]
  set row_high [lindex $rows $upper]
  set y0 [lindex $row_low 1]
  set y1 [lindex $row_high 0]
  set tracks [expr {int([llength $layers] * ($y1 - $y0) / $pitch)}]
  foreach cut $cuts {
    set inside   0
    set entering 0
    foreach pins $nets {
      set xs [lsort -real [lmap pin $pins {lindex $pin 0}]]
      if {[lindex $xs 0] >= $cut || [lindex $xs end] <= $cut} continue
      set in  0
      set out 0
      foreach pin $pins {
        set y [lindex $pin 1]
        if {$y >= [lindex $row_low 0] && $y <= [lindex $row_high 1]} {
          incr in
        } else {
          incr out
        }
      }
      if {$in == 0} continue
      if {$out == 0} {
        incr inside
      } else {
        incr entering
      }
    }
    set total [expr {$inside + $entering}]
    puts [format "%-8s %8.0f %8d %8d %8d %8d %6.1f%%" $name $cut $inside $entering $total $tracks [expr {100.0 * $total / $tracks}]]
  }
}
