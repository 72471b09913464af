# ============================================================================
# slack_at_period.tcl  func setup slack at another core period
# ============================================================================

# openroad -exit -no_init scripts/slack_at_period.tcl, with SLACK_RUN (a
# sign-off run's output folder) and SLACK_PERIOD_NS

proc fail {message} {
  puts "FAIL  slack_at_period: $message"
  exit 1
}

proc input_file {path} {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  return $path
}

foreach name {SLACK_RUN SLACK_PERIOD_NS FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root   [file dirname [file dirname [file normalize [info script]]]]
set run    [file normalize $::env(SLACK_RUN)]
set period $::env(SLACK_PERIOD_NS)
set work   [file join $root build checks slack_at_period]
if {![file isdirectory $run]} {
  fail "the sign-off run folder $run does not exist"
}
set corner slow_1p08V_125C

# ----------------------------------------------------------------------------
# Constraints with the period replaced
# ----------------------------------------------------------------------------

# The func constraints set the period once; every budget and bound that
# follows the period is derived from that line
set channel [open [input_file $root/constraints/func.sdc]]
set text [read $channel]
close $channel
set count [regsub -line {^set core_period .*$} $text "set core_period $period" text]
if {$count != 1} {
  fail "constraints/func.sdc sets core_period $count times, not once"
}
file mkdir $work
set sdc [file join $work func.sdc]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Session as sign-off sets it up
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef [input_file $platform/lef/sg13g2_tech.lef]
read_lef [input_file $platform/lef/sg13g2_stdcell.lef]
read_lef [input_file $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
read_liberty [input_file $platform/lib/sg13g2_stdcell_$corner.lib]
read_liberty [input_file $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner.lib]
read_def [input_file $run/layout/final.def]
set spef [input_file $run/parasitics/$corner.spef]
read_spef $spef

set ::clock_tree_built 1
cd $root
source $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

set core [get_clocks core_clk]
if {[get_property $core period] != $period} {
  fail "core_clk has a period of [get_property $core period] ns, not $period ns"
}
set slack [worst_slack -max]
puts [format "slack_at_period: func setup at %s, core_clk %.2f ns: worst slack %+.4f ns (%s)" \
        $corner $period $slack $run]
report_checks -path_delay max -format end -group_path_count 3
exit 0
