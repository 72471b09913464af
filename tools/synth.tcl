# ============================================================================
# synth.tcl           gatesyn synthesis of hollyhock_xmisr
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs from the make include
# ----------------------------------------------------------------------------

set top      $::env(DESIGN_NAME)
set out_dir  $::env(SYNTH_OUT_DIR)
set rtl      $::env(SYNTH_RTL_FILES)
set sdc      $::env(SYNTH_SDC_FILE)
set sdc_dir  $::env(SYNTH_SDC_DIR)

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAM's slow view is read last, because the first file sets the units
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
read_lef $::env(SYNTH_TECH_LEF) $::env(SYNTH_CELL_LEF) $::env(SYNTH_SRAM_LEF)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port -group 8

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# Constant and duplicate registers stay.  The store's parity write-data and
# read-capture flops are constant today and are needed by a later metal fix.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir $sdc_dir $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$top.v
