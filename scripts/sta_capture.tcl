# ============================================================================
# sta_capture.tcl     capture mode timing at the slow and fast corners
# ============================================================================

# openroad -exit -no_init -threads 4 scripts/sta_capture.tcl, with CHECK_DEF,
# CHECK_SDC (capture.sdc), CHECK_REPORTS and, for a routed layout, CHECK_SPEF

set check_name    sta_capture
set check_corners {slow fast}
set script_dir    [file dirname [file normalize [info script]]]

if {[catch {
  source [file join $script_dir sta_design.tcl]
  read_sdc [check_input CHECK_SDC]
} message]} {
  puts "FAIL  $check_name: $message"
  exit 1
}

set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "."}]
file mkdir $reports

# ============================================================================
# Slack
# ============================================================================

set failures 0

proc verdict {passed text} {
  puts [format "%-4s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
  if {!$passed} {
    incr ::failures
  }
}

if {![llength [get_clocks -quiet scan_clk]]} {
  verdict 0 "$check_name: [file tail $::env(CHECK_SDC)] defines no scan_clk"
  exit 1
}

# Slack beyond a second means that no path was timed
set unbounded 1.0

foreach corner $check_corners {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack_scene $scene $min_max]
    set total [sta::total_negative_slack_scene_cmd $scene $min_max]
    if {![string is double -strict $slack] || ![string is double -strict $total]} {
      verdict 0 "$corner $check: the timer gave no slack ($slack, $total)"
      continue
    }
    if {abs($slack) >= $unbounded} {
      verdict 0 "$corner $check: no path is timed"
      continue
    }
    set path_delay [expr {$min_max eq "max" ? "max" : "min"}]
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 20 \
      -fields {slew cap fanout} -digits 3 > [file join $reports capture_${corner}_$check.rpt]
    set text [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" \
      $corner $check [expr {$slack * 1e9}] [expr {$total * 1e9}]]
    if {$slack < 0} {
      set violators [file join $reports capture_${corner}_${check}_violators.rpt]
      report_checks -path_delay $path_delay -scenes $corner -slack_max 0 -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $violators
      set endpoints [regexp -all -line {\(VIOLATED\)\s*$} [read [set channel [open $violators]]]]
      close $channel
      append text ", $endpoints endpoints"
    }
    verdict [expr {$slack >= 0}] $text
  }
}

puts "$check_name: paths in [file normalize $reports]/capture_*.rpt"
if {$failures} {
  puts "$check_name: $failures misses"
  exit 1
}
puts "$check_name: setup and hold are met in capture at both corners"
exit 0
