# ============================================================================
# clock_tree.tcl      macro taps, constraints and repair after the tree
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

source [file dirname [info script]]/macro_clock.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of a tree that only buffers lead to, with no gate between
proc ungated_taps {root} {
  set taps {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [$inst findITerm X]
      if {[$out getNet] eq "NULL"} continue
      lappend taps $out
      lappend queue [$out getNet]
    }
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------

proc lead_error {pin captures} {
  estimate_parasitics -placement
  expr {abs([capture_arrival $captures] - [late_arrival $pin] - $::env(MACRO_CLOCK_LEAD))}
}

# Taps within reach of a point that keep a free fanout under the limit,
# ranked by their arrival plus an offset against the target, with the wire
# priced at 0.2 ps per um
proc ranked_taps {taps x y target offset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach tap $taps {
    if {[llength [net_loads [$tap getNet]]] + 1 > $::fanout_limit - 1} continue
    lassign [$tap getAvgXY] ok tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$distance > $::tap_reach} continue
    lappend ranked [list [expr {abs([late_arrival $tap] + $offset - $target) + 0.0002 * $distance}] [$tap getNet]]
  }
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 $::tap_trials-1] {lindex $entry 1}
}

# Each macro goes on an ungated tap within 800 um of its clock pin, either
# straight or through a buffer of its own beside the pin. The leaves near a
# macro come too late and the levels above them are far apart, so both are
# tried on the taps that come nearest the lead, with their wires, and the
# best one stays.
set ::fanout_limit 8
set ::tap_reach    800
set ::tap_trials   8
set buffer_delay   0.15
set lines {}
set placed_taps {}
set index 0
dict for {name root_name} $::macro_clock_nets {
  set macro [$block findInst $name]
  set pin   [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  set pin_name $name/$::env(MACRO_CLOCK_PIN)
  lassign [$pin getAvgXY] ok pin_x pin_y
  set captures [capture_flops $macro]
  if {![llength $captures]} {
    utl::error FLW 911 "$name: no register captures its read data"
  }
  set target [expr {[capture_arrival $captures] - $::env(MACRO_CLOCK_LEAD)}]
  set taps   [ungated_taps [$block findNet $root_name]]

  # Straight
  set direct ""
  set direct_error 1e9
  foreach net [ranked_taps $taps $pin_x $pin_y $target 0] {
    connect_pin [$net getName] $pin_name
    set error [lead_error $pin $captures]
    if {$error < $direct_error} {
      set direct $net
      set direct_error $error
    }
    disconnect_pin [$net getName] $pin_name
  }

  # Through a buffer of its own
  set buffer_name "macro_clock_buffer_$index"
  set branch_name "macro_clock_branch_$index"
  make_instance $buffer_name $::env(MACRO_CLOCK_BUFFER)
  make_net $branch_name
  set buffer [$block findInst $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  connect_pin $branch_name $buffer_name/X
  connect_pin $branch_name $pin_name
  set buffered ""
  set buffered_error 1e9
  foreach net [ranked_taps $taps $pin_x $pin_y $target $buffer_delay] {
    connect_pin [$net getName] $buffer_name/A
    set error [lead_error $pin $captures]
    if {$error < $buffered_error} {
      set buffered $net
      set buffered_error $error
    }
    disconnect_pin [$net getName] $buffer_name/A
  }

  if {$buffered ne "" && $buffered_error < $direct_error} {
    connect_pin [$buffered getName] $buffer_name/A
    set_dont_touch [get_cells $buffer_name]
    lappend placed_taps [list $name $pin $captures "[$buffered getName] (buffer)"]
  } else {
    if {$direct eq ""} {
      utl::error FLW 912 "$name: no tap of $root_name within $::tap_reach um has a free fanout"
    }
    disconnect_pin $branch_name $pin_name
    disconnect_pin $branch_name $buffer_name/X
    delete_instance $buffer_name
    delete_net $branch_name
    connect_pin [$direct getName] $pin_name
    lappend placed_taps [list $name $pin $captures [$direct getName]]
  }
  incr index
}

estimate_parasitics -placement
foreach entry $placed_taps {
  lassign $entry name pin captures net
  set arrival [capture_arrival $captures]
  lappend lines [format "%-62s %-44s %3d %7.3f %7.3f" $name $net \
    [llength $captures] $arrival [expr {$arrival - [late_arrival $pin]}]]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets are counted from the mean arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Spare fanout beside the read capture flops
# ----------------------------------------------------------------------------

# Leaves of the capture flops of each store macro must keep a free fanout
# after repair, for the registers that are still to come there.
set spare_lines {}
foreach entry $placed_taps {
  lassign $entry name pin captures net
  if {![string match $::env(STORE_MACRO_PATTERN) $name]} continue
  set leaves [dict create]
  foreach flop $captures {
    dict set leaves [[clock_pin_of $flop] getNet] 1
  }
  set spare 0
  foreach leaf [dict keys $leaves] {
    incr spare [expr {$::fanout_limit - [llength [net_loads $leaf]]}]
  }
  lappend spare_lines [format "%-62s %3d leaves %3d spare" $name [dict size $leaves] $spare]
  if {$spare < 1} {
    utl::error FLW 913 "$name: the leaves of its capture flops have no free fanout"
  }
}

set channel [open $reports/cts_macro_taps.txt w]
puts $channel [format "%-62s %-44s %3s %7s %7s" macro tap regs capture lead]
puts $channel [join $lines \n]
puts $channel ""
puts $channel [join $spare_lines \n]
close $channel
puts [join $lines \n]
puts [join $spare_lines \n]
