# ============================================================================
# capture.sdc         scan capture mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

set scan_period 40.0

# ============================================================================
# Clock
# ============================================================================

# scan_clk comes in on the core_clk pin and reaches the APB domain through
# the test clock mux
create_clock -name scan_clk -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# In capture the test clock mux passes core_clk, the domain resets follow their
# pins and every flop takes D. Both domains run on scan_clk, so the paths
# between them are timed in full, setup and hold, for the capture cycle
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds both resets inactive in test, so that they never clear
# the scanned data. Their paths are timed in func
set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]

# ============================================================================
# Drivers and loads
# ============================================================================

set clock_ports [get_ports {core_clk apb_pclk}]
set data_inputs [get_ports {chan_valid chan_pattern_end chan_data* chan_xflag*
                            apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                            core_rst_n scan_mode scan_en scan_in*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports chan_ready]

# ============================================================================
# Tester pins (scan_clk)
# ============================================================================

set tester [at_mean_arrival scan_clk]

# The mux shuts apb_pclk off, so here it is a plain input
set inputs [get_ports {apb_pclk chan_valid chan_pattern_end chan_data* chan_xflag*
                       apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                       core_rst_n scan_mode scan_en scan_in*}]
set_input_delay {*}$tester -max 10.0 $inputs
set_input_delay {*}$tester -min 0.0  $inputs

set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0  [all_outputs]
