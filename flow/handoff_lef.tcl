# ============================================================================
# handoff_lef.tcl     abstract LEF of the final layout
# ============================================================================

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]
set die   [$block getDieArea]
set lef   $::env(VIEW_DIR)/$top.lef

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "handoff_lef: the layout has no $net port"
  }
  set straps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "handoff_lef: $net has no pin shape on TopMetal1"
  }
}

# Signals stop at Metal5, so the supply straps, which are pins already, are
# the only shapes on TopMetal1. An obstruction over them would keep the
# chip's vias off them, so the abstract drops the TopMetal1 obstructions
# once no other net is found there.
foreach net [$block getNets] {
  if {[$net getName] in {VDD VSS}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        error "handoff_lef: [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef $lef.raw

set channel [open $lef.raw]
set text [read $channel]
close $channel

set start [string first "\n  OBS\n" $text]
set end   [string first "\n  END\nEND $top" $text]
if {$start < 0 || $end < $start} {
  error "handoff_lef: no obstruction section in $lef.raw"
}

# Metal1 to Metal4 are blocked over the whole block, the fuse keep-out
# included, and Metal5 where the block uses it
set shapes [dict create]
set layer ""
foreach line [split [string range $text $start $end] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s} $line] && $layer ne ""} {
    dict lappend shapes $layer $line
  }
}
if {![dict exists $shapes Metal5]} {
  error "handoff_lef: the abstract has no Metal5 obstruction"
}

set outline [format "     RECT  %.3f %.3f %.3f %.3f ;" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction [list "  OBS"]
foreach name {Metal1 Metal2 Metal3 Metal4} {
  lappend obstruction "    LAYER $name ;" $outline
}
lappend obstruction "    LAYER Metal5 ;" {*}[dict get $shapes Metal5]

set channel [open $lef w]
puts -nonewline $channel [string range $text 0 $start]
puts -nonewline $channel [join $obstruction \n]
puts -nonewline $channel [string range $text $end end]
close $channel
file delete $lef.raw
puts "handoff_lef: $lef, [llength [$block getBTerms]] pins, [llength [dict get $shapes Metal5]] Metal5 obstructions"
