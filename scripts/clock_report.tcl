# ============================================================================
# clock_report.tcl    clock insertion delay, skew and slew by corner
# ============================================================================

# openroad -exit -no_init -threads 4 scripts/clock_report.tcl, with CHECK_DEF,
# CHECK_SDC (func.sdc), CHECK_REPORTS and, for a routed layout, CHECK_SPEF

set check_name    clock_report
set check_corners {slow fast typ}
set script_dir    [file dirname [file normalize [info script]]]

set slew_corner   typ
set slew_limit_ns 0.150
set shown_pins    10

if {[catch {
  source [file join $script_dir sta_design.tcl]
  read_sdc [check_input CHECK_SDC]
} message]} {
  puts "FAIL  $check_name: $message"
  exit 1
}

set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "."}]
file mkdir $reports

# The report is of the tree as built, whatever the constraints say before it
set_propagated_clock [all_clocks]

set failures 0

proc verdict {passed text} {
  puts [format "%-4s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
  if {!$passed} {
    incr ::failures
  }
}

# The first few names of a list, in parentheses for the end of a line
proc first_few {names} {
  if {![llength $names]} {
    return ""
  }
  set shown [lrange $names 0 [expr {$::shown_pins - 1}]]
  if {[llength $names] > $::shown_pins} {
    lappend shown "and [expr {[llength $names] - $::shown_pins}] more"
  }
  return " ([join $shown {, }])"
}

# ============================================================================
# Sinks
# ============================================================================

# Flops and latches are registers. Clock gates are part of the tree. A
# spare flop that no change has used keeps its clock on its island's tie,
# so it is counted apart, and one whose clock pin is not on a tie is held
# to the tree like any register.
set register_pins {}
set sram_pins     {}
set spare_pins    {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set net  [get_nets -quiet -of_objects $pin]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    lappend sram_pins $pin
  } elseif {[string match spare_i*_flop_* [get_full_name $inst]] && [llength $net]
            && [string match spare_i*_low_* [get_full_name $net]]} {
    lappend spare_pins $pin
  } else {
    lappend register_pins $pin
  }
}
puts "$check_name: [llength $spare_pins] spare flops with their clock on a tie are left out"
if {![llength $register_pins] || ![llength $sram_pins]} {
  verdict 0 "$check_name: found [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
  exit 1
}

# Late arrival of the rising edge of each clock at a pin, at one corner
proc rise_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late]} {
      if {![string is double -strict $late]} {
        error "can't parse the arrival of [get_full_name $pin]: $line"
      }
      dict set found $clock $late
    }
  }
  return $found
}

proc pin_slew {pin corner} {
  set scene  [sta::find_scene $corner]
  set vertex [lindex [$pin vertices] 0]
  set worst  0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 6]
    if {![string is double -strict $slew]} {
      error "can't parse the slew of [get_full_name $pin] at $corner: $slew"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# ============================================================================
# Arrival at the sinks
# ============================================================================

set table [open [file join $reports clock_arrival.txt] w]
puts $table [format "%-6s %-10s %-8s %6s %9s %9s %9s %9s" corner clock sinks count mean min max skew]

foreach corner $check_corners {
  puts "$check_name: $corner corner, late arrival of the rising edge in ns"
  puts [format "%s:   %-10s %-9s %6s %9s %9s %9s %9s" $check_name clock sinks count mean min max skew]
  foreach {kind pins} [list register $register_pins SRAM $sram_pins] {
    set arrivals [dict create]
    set unclocked {}
    foreach pin $pins {
      set found [rise_arrivals $pin $corner]
      if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
      }
      dict for {clock late} $found {
        dict lappend arrivals $clock $late
      }
    }
    verdict [expr {![llength $unclocked]}] \
      "$corner: a clock reaches every one of [llength $pins] $kind clock pins[first_few $unclocked]"
    foreach clock [lsort [dict keys $arrivals]] {
      set times [dict get $arrivals $clock]
      set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low   [tcl::mathfunc::min {*}$times]
      set high  [tcl::mathfunc::max {*}$times]
      set row   [list $clock $kind [llength $times] $mean $low $high [expr {$high - $low}]]
      puts [format "%s:   %-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $check_name {*}$row]
      puts $table [format "%-6s %-10s %-8s %6d %9.3f %9.3f %9.3f %9.3f" $corner {*}$row]
    }
  }
}
close $table

foreach corner $check_corners {
  report_clock_skew -setup -scenes $corner -digits 3 > [file join $reports clock_skew_$corner.rpt]
}

# ============================================================================
# Slew in the tree
# ============================================================================

set tree_pins [get_pins -hierarchical -filter "is_clock == 1" *]
if {![llength $tree_pins]} {
  verdict 0 "$check_name: no pin is on a clock network"
  exit 1
}

set register_names [dict create]
foreach pin $register_pins {
  dict set register_names [get_full_name $pin] 1
}

foreach corner $check_corners {
  set worst      0.0
  set worst_pin  ""
  set over_limit {}
  set register_worst 0.0
  foreach pin $tree_pins {
    set slew [pin_slew $pin $corner]
    set name [get_full_name $pin]
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin $name
    }
    if {$corner eq $slew_corner && [dict exists $register_names $name]} {
      set register_worst [expr {max($register_worst, $slew)}]
      if {$slew > $slew_limit_ns} {
        lappend over_limit [list $slew $name]
      }
    }
  }
  puts [format "%s: %s corner, largest slew in the clock tree %.3f ns at %s (%d pins)" \
          $check_name $corner $worst $worst_pin [llength $tree_pins]]
  if {$corner eq $slew_corner} {
    set named [lmap entry [lsort -real -decreasing -index 0 $over_limit] {
      format "%s %.3f ns" [lindex $entry 1] [lindex $entry 0]
    }]
    verdict [expr {![llength $over_limit]}] [format \
      "%s: slew at register clock pins at most %.0f ps, worst %.3f ns, %d pins over%s" \
      $corner [expr {$slew_limit_ns * 1000}] $register_worst [llength $over_limit] [first_few $named]]
  }
}

puts "$check_name: tables in [file normalize $reports]/clock_arrival.txt and clock_skew_*.rpt"
if {$failures} {
  puts "$check_name: $failures misses"
  exit 1
}
puts "$check_name: every clock pin is reached and register clock slew is within the limit"
exit 0
