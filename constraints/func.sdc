# ============================================================================
# func.sdc            functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# The deep-store derivative is timed at 7.14 ns and sets CORE_PERIOD
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 6.45}]
set apb_period  20.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_pclk]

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

# Scan is off in func. The test clock mux passes apb_pclk to the APB domain,
# the reset synchronizers drive the domain resets and every flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only scan data pins, which scan_en = 0 shuts. They
# are static in func
set_case_analysis 0 [get_ports scan_in*]

# The timer's clock check still carries core_clk through the test input of
# the test clock mux, which scan_mode = 0 shuts, so that arc is cut
set test_clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *clk_mux*]
set_disable_timing -from A1 -to X $test_clock_mux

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
# Channel link and results (core_clk)
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set link_inputs [get_ports {chan_valid chan_pattern_end chan_data* chan_xflag*}]
set_input_delay {*}$core_outside -max 3.6 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

set_output_delay {*}$core_outside -max 3.9 [get_ports chan_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chan_ready]

set results [get_ports {result_pass result_fail result_done}]
set_output_delay {*}$core_outside -max 2.5 $results
set_output_delay {*}$core_outside -min 0.0 $results

# ============================================================================
# APB port (apb_clk)
# ============================================================================

set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous and reach only the reset synchronizers and
# the core-in-reset flag. A zero input delay names each one's domain, and the
# bound of one core period with no hold check replaces its checks
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside  0.0 [get_ports apb_presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# ============================================================================
# Crossings between core_clk and apb_clk
# ============================================================================

# The clocks are asynchronous. Every crossing goes through the request and
# acknowledge synchronizers or reads data held stable by the handshake, so
# each path is bounded to one core period with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# ============================================================================
# Scan outputs (core_clk)
# ============================================================================

# Nothing reads scan_out in func, where the last flop of each chain drives
# it with functional data. It has no budget here and is only bounded to one
# core period, as the crossings are
set_output_delay {*}$core_outside 0.0 [get_ports scan_out*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
