# ============================================================================
# ir.tcl              static drop of each rail after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# The platform's layer values are fitted for timing and put Metal1 at ten
# times the kit's sheet resistance, so the grid is solved with the kit's
# own values from the technology LEF.
set lef [open $::env(TECH_LEF)]
set layer_name ""
foreach line [split [read $lef] \n] {
  regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name
  if {[regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> sheet]} {
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    set_layer_rc -layer $layer_name -resistance [expr {$sheet / $width / 1000}]
  }
}
close $lef

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps cross every TopMetal1 strap at the feed pitch
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set corner fast
set supply 1.32
set faults {}
set summary [open $reports/ir_drop.txt w]
foreach net {VDD VSS} voltage [list $supply 0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set sources $reports/ir_$net.sources
  set channel [open $sources w]
  foreach x [lsort -real -unique $straps] {
    for {set y [expr {$::env(PDN_FEED_PITCH) / 2.0}]} {$y < $die_height} {set y [expr {$y + $::env(PDN_FEED_PITCH)}]} {
      puts $channel "$x, $y, 4, $voltage"
    }
  }
  close $channel

  utl::redirectStringBegin
  analyze_power_grid -net $net -corner $corner -vsrc $sources
  set text [utl::redirectStringEnd]
  puts $text
  regexp {Worstcase IR drop:\s+(\S+)} $text -> drop
  set percent [expr {100 * $drop / $supply}]
  puts $summary [format "%-4s worst static drop %6.2f mV  %5.2f %% of %.2f V (%s corner, %d feed points)" \
    $net [expr {1000 * $drop}] $percent $supply $corner [expr {[llength [lsort -unique $straps]] * int(ceil($die_height / $::env(PDN_FEED_PITCH)))}]]
  if {$percent > $::env(IR_DROP_LIMIT)} {
    lappend faults "$net drops $percent %, over $::env(IR_DROP_LIMIT) %"
  }
}
close $summary

foreach fault $faults {
  puts "FAIL: $fault"
}
exit [expr {[llength $faults] > 0}]
