# ============================================================================
# views_slack.tcl     worst slack read from the hand-off views
# ============================================================================

# sta -no_init -exit scripts/views_slack.tcl, with VIEW_DIR (a configuration's
# views folder), VIEW_CORNER, VIEW_SRAM_CORNER, VIEW_RC and VIEW_MODE

proc fail {message} {
  puts "FAIL  views_slack: $message"
  exit 1
}

foreach name {VIEW_DIR VIEW_CORNER VIEW_SRAM_CORNER VIEW_RC VIEW_MODE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set dir $::env(VIEW_DIR)
set top hollyhock_xmisr
if {[info exists ::env(VIEW_TOP)]} {
  set top $::env(VIEW_TOP)
}

# Libraries of the corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::env(VIEW_CORNER).lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$::env(VIEW_SRAM_CORNER).lib

# Views
foreach file [list $dir/$top.v $dir/${top}_$::env(VIEW_RC).spef $dir/${top}_$::env(VIEW_MODE).sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_verilog $dir/$top.v
link_design $top
read_spef $dir/${top}_$::env(VIEW_RC).spef
read_sdc $dir/${top}_$::env(VIEW_MODE).sdc

# Worst slack
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "views_slack %-8s %-16s %-7s setup %+.3f hold %+.3f" \
  [file tail $dir] $::env(VIEW_CORNER) $::env(VIEW_MODE) $setup $hold]
