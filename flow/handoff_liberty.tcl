# ============================================================================
# handoff_liberty.tcl timing model and clock insertion delay of one corner
# ============================================================================

# One corner a session, because with several loaded the model takes the
# slow corner's clock-to-output at the fast one too
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set top [[ord::get_db_block] getName]
set dir $::env(VIEW_DIR)

# The model counts an input's driving cell into every arc that starts at
# it, the clocks' too, so the func constraints are read without them
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(VIEW_LOG_DIR)/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
read_sdc $model_sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $dir/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

# Without the on-chip variation derates, as the model's clock tree paths
# give it. Clock gates are no sinks.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# The timer's is_macro property is false for the SRAMs here, so they are
# found by their master
set macro_masters [dict create]
set macro_clocks  {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
    lappend macro_clocks [get_pins [$inst getName]/$::env(VIEW_MACRO_CLOCK_PIN)]
  }
}

set channel [open $dir/${top}_${corner}_clocks.txt w]
puts $channel [format "# %-10s %-9s %-10s %6s %9s %9s" clock port sinks count min_ns max_ns]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_masters [get_property $cell ref_name]] || [string match *lgcp* [get_property $cell ref_name]]} continue
    lappend registers $pin
  }
  set macros [lsearch -all -inline -not [lmap pin $macro_clocks {
    expr {[get_name $clock] in [lmap found [get_property $pin clocks] {get_name $found}] ? $pin : ""}
  }] {}]
  foreach sinks {registers macros} {
    set pins [set $sinks]
    if {![llength $pins]} continue
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts $channel [format "  %-10s %-9s %-10s %6d %9.3f %9.3f" [get_name $clock] $port $sinks [llength $pins] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}
close $channel
