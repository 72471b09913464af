# ============================================================================
# report_final.tcl    timing, routing and area of the final layout
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set summary [open $reports/final_summary.txt w]

proc line {label value {unit ""}} {
  upvar summary summary
  puts $summary [format "%-40s %12s %s" $label $value $unit]
}

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  line "worst setup slack ($corner)" [format %.3f [worst_slack -max -corner $corner]] ns
  line "total negative setup slack ($corner)" [format %.3f [total_negative_slack -max -corner $corner]] ns
  line "worst hold slack ($corner)" [format %.3f [worst_slack -min -corner $corner]] ns
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/final_hold.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Insertion delay and skew over the registers of core_clk, with macros and
# clock gates left out: late arrivals at the slow corner, early ones at the
# fast corner
set pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {[string match *slgcp* [get_property $cell ref_name]]} continue
  lappend pins $pin
}
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set times [lmap pin $pins {get_property $pin $property}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  line "core_clk insertion delay ($corner)" [format "%.3f-%.3f" $low $high] ns
  line "core_clk register skew ($corner)" [format %.3f [expr {$high - $low}]] ns
}
line "core_clk registers" [llength $pins]
report_clock_skew -setup > $reports/final_clock_skew.txt
report_clock_skew -hold >> $reports/final_clock_skew.txt

# Lead of each macro's clock over its capture flops at the slow corner, and
# the worst hold slack at its driven inputs, which the repair holds with the
# least margin
source [file dirname [info script]]/macro_clock.tcl
set leads {}
set input_holds {}
set channel [open $reports/final_macro_leads.txt w]
puts $channel [format "%-62s %8s %8s %12s" macro captures "lead ns" "input hold"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set captures [capture_flops $inst]
  set lead [expr {[capture_arrival $captures] - [late_arrival [$inst findITerm $::env(MACRO_CLOCK_PIN)]]}]
  lappend leads $lead
  set hold {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend hold $slack
    }
  }
  if {![llength $hold]} {
    error "report_final: no timed input on [$inst getName]"
  }
  set hold [tcl::mathfunc::min {*}$hold]
  lappend input_holds $hold
  puts $channel [format "%-62s %8d %8.3f %12.3f" [$inst getName] [llength $captures] $lead $hold]
}
close $channel
line "macro clock lead (slow)" [format "%.3f-%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] ns
line "worst hold slack at macro inputs" [format %.3f [tcl::mathfunc::min {*}$input_holds]] ns

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc last_match {file pattern} {
  set found "not found"
  if {[file exists $file]} {
    set channel [open $file]
    foreach text [split [read $channel] \n] {
      if {[regexp $pattern $text -> value]} {
        set found $value
      }
    }
    close $channel
  }
  return $found
}

set grt_log $::env(LOG_DIR)/5_1_grt.log
set overflow [last_match $grt_log {GRT-9010\] (.*)$}]
if {$overflow eq "not found"} {
  set overflow [last_match $grt_log {(Total +[0-9]+ +[0-9]+ +[0-9.]+% .*)$}]
}
line "global routing overflow" $overflow
line "detailed routing violations" [last_match $::env(LOG_DIR)/5_2_route.log {Number of violations = ([0-9]+)}]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set die [$block getDieArea]
line "die" [format "%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] um
line "standard cells" $cells
line "standard cell area" [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2
line "cell area over row area" [format %.1f [expr {100 * $cell_area / $row_area}]] %
close $summary

# ----------------------------------------------------------------------------
# Feed points for the sign-off drop
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps run at the feed pitch and feed every TopMetal1
# strap that they cross. Some straps over the gaps between macros are short,
# so a point is written only where its strap reaches.
set die_height [expr {double([$die yMax]) / $dbu}]
set channel [open $reports/power_sources.toml w]
puts $channel "# Generated by flow/report_final.tcl from the final layout: feed points of the drop check"
puts $channel "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {$::env(PDN_FEED_PITCH) / 2.0}]} {$y < $die_height} {set y [expr {$y + $::env(PDN_FEED_PITCH)}]} {
        if {$y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} continue
        lappend points [format {["TopMetal1", %.2f, %.1f]} $x $y]
      }
    }
  }
  puts $channel "sources.$net = \[\n  [join [lsort -unique $points] ",\n  "],\n\]"
}
close $channel

set channel [open $reports/final_summary.txt]
puts [read $channel]
close $channel
