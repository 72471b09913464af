# ============================================================================
# wiring_check.tcl    opens and dead ends by the router's own check
# ============================================================================

# check_wiring of laypnr lists each fault in the stage's log and returns
# their count, which goes into the report
proc eco_wiring_faults {report} {
  set count [check_wiring -verbose]
  set log [open $report w]
  puts $log "# Written by tools/hooks/wiring_check.tcl: faults of check_wiring, listed in the stage's log"
  puts $log "faults $count"
  close $log
  return $count
}
