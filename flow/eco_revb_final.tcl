# ============================================================================
# eco_revb_final.tcl  revision B's database from the spliced DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_revb_spliced.def
set_thread_count $::env(NUM_CORES)

set reports $::env(ECO_REPORTS)

# ----------------------------------------------------------------------------
# Checks of the spliced wires
# ----------------------------------------------------------------------------

# Opens and dead ends by metal alone, from the router's own check
source $::env(ECO_WIRING_CHECK)
set wiring_faults [eco_wiring_faults $reports/eco_revb_wiring.rpt]

drt::check_drc -output_file $reports/eco_revb_drc.rpt
set drc_count 0
set drc_file [open $reports/eco_revb_drc.rpt]
while {[gets $drc_file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr drc_count }
}
close $drc_file

set antenna_count [check_antennas -report_file $reports/eco_revb_antenna.rpt]

set summary [open $reports/eco_revb_summary.txt a]
puts $summary "wiring faults    $wiring_faults"
puts $summary "rule violations  $drc_count"
puts $summary "antenna violations $antenna_count"
close $summary
puts "eco_revb_final: $wiring_faults wiring faults, $drc_count rule violations, $antenna_count antenna violations"
if {$wiring_faults || $drc_count || $antenna_count} {
  error "eco_revb_final: the spliced wires are not clean, see $reports"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
