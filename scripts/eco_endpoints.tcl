# ============================================================================
# eco_endpoints.tcl   slack at the endpoints of a metal change
# ============================================================================

# openroad -exit -no_init scripts/eco_endpoints.tcl, with ECO_ENDPOINTS_RUN
# (a sign-off run's output folder), ECO_ENDPOINTS_MODE, ECO_ENDPOINTS_CORNER
# and ECO_ENDPOINTS_NETS (a pattern of the change's nets). One mode and
# corner a session, since a session with several corners mixes their delays.

set script_path [file join [pwd] [info script]]
set root        [file dirname [file dirname $script_path]]
set sram_cell   RM_IHPSG13_1P_256x32_c2_bm_bist

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  eco_endpoints: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    puts "FAIL  eco_endpoints: $path does not exist"
    exit 1
  }
  return $path
}

set run    [setting ECO_ENDPOINTS_RUN]
set mode   [setting ECO_ENDPOINTS_MODE]
set corner [setting ECO_ENDPOINTS_CORNER]
set nets   [setting ECO_ENDPOINTS_NETS]

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

set platform [file join [setting FLOW_HOME] platforms ihp-sg13g2]
set sram     [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram]
# The SRAM has no -40 C view. Its fast view is characterized at -55 C.
set sram_corner [string map {m40C m55C} $corner]

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$sram_cell.lef] {
  read_lef [input_file $lef]
}
read_liberty [input_file $platform/lib/sg13g2_stdcell_$corner.lib]
read_liberty [input_file $sram/lib/${sram_cell}_$sram_corner.lib]
read_def [input_file $run/layout/final.def]

set ::clock_tree_built 1
cd $root
source [input_file constraints/$mode.sdc]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef [input_file $run/parasitics/$corner.spef]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Data and scan inputs of registers on the change's nets
set endpoints {}
foreach net [get_nets -quiet $nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {D SCD}} continue
    lappend endpoints $pin
  }
}
if {![llength $endpoints]} {
  puts "FAIL  eco_endpoints: no register input on the nets $nets"
  exit 1
}

foreach pin $endpoints {
  set name [get_full_name $pin]
  foreach side {max min} {
    set path [find_timing_paths -to $pin -path_delay $side]
    if {![llength $path]} {
      puts [format "%-40s %-8s %-18s %-5s %s" $name $mode $corner $side unconstrained]
      continue
    }
    puts [format "%-40s %-8s %-18s %-5s %8.3f" $name $mode $corner $side [get_property [lindex $path 0] slack]]
  }
}
