# ============================================================================
# report_place.tcl    timing, utilization and drop after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Slack at the slow corner
# ----------------------------------------------------------------------------

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-36s %10.3f ns" "worst setup slack (slow)" [worst_slack -max -corner slow]]
puts $summary [format "%-36s %10.3f ns" "total negative slack (slow)" [total_negative_slack -max -corner slow]]
puts $summary [format "%-36s %10.3f ns" "worst hold slack (fast, ideal clocks)" [worst_slack -min -corner fast]]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew fanout} -digits 3 \
  > $reports/place_worst.txt

# Watched paths: basis loop, SRAM reads, link inputs
set basis {}
foreach inst [$block getInsts] {
  if {[regexp {elim.*basis} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend basis [$inst getName]
  }
}
if {[llength $basis]} {
  report_checks -path_delay max -corner slow -from [get_cells $basis] -to [get_cells $basis] \
    -digits 3 > $reports/place_basis_loop.txt
}
set store {}
set log {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {slice} [$inst getName]]} {
    lappend store [$inst getName]
  } else {
    lappend log [$inst getName]
  }
}
report_checks -path_delay max -corner slow \
  -through [get_pins -of_objects [get_cells $store] -filter "direction == output"] \
  -digits 3 > $reports/place_store_read.txt
report_checks -path_delay max -corner slow \
  -through [get_pins -of_objects [get_cells $log] -filter "direction == output"] \
  -digits 3 > $reports/place_log_read.txt
report_checks -path_delay max -corner slow -from [get_ports {chan_data* chan_xflag* chan_valid chan_pattern_end}] \
  -digits 3 > $reports/place_link_input.txt

foreach {label file} {"eliminator basis loop" place_basis_loop.txt "store SRAM read" place_store_read.txt \
                      "log SRAM read" place_log_read.txt "link input" place_link_input.txt} {
  set slack "none found"
  if {[file exists $reports/$file]} {
    set text [read [set channel [open $reports/$file]]]
    close $channel
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
  }
  puts $summary [format "%-36s %10s ns" "worst $label" $slack]
}

# ----------------------------------------------------------------------------
# Utilization of the free area
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts $summary [format "%-36s %10.1f %%" "cell area over row area" [expr {100 * $cell_area / $row_area}]]
puts $summary [format "%-36s %10d" "instances" [llength [$block getInsts]]]

# ----------------------------------------------------------------------------
# Where each unit landed
# ----------------------------------------------------------------------------

set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {slice\[?([0-3])\]?\.u_slice\.(u_[a-z]+)} $name -> slice unit]} {
    set key "slice $slice $unit"
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set key $unit
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $key [list $x $y]
}
puts $summary ""
puts $summary [format "%-28s %7s %10s %10s" "unit" "cells" "x (um)" "y (um)"]
foreach key [lsort -dictionary [dict keys $units]] {
  set places [dict get $units $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set count [llength $places]
  puts $summary [format "%-28s %7d %10.0f %10.0f" $key $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
close $summary
puts [read [set channel [open $reports/place_summary.txt]]]
close $channel
