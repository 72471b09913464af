# ============================================================================
# flow.sdc            layout flow constraints, func with scan free
# ============================================================================

# The flow reads a copy of this file, so it sources nothing of the project.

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

# scan_en and scan_mode stay free, so that the flow repairs the shift paths
# too. core_clk would then reach the APB domain through the test input of
# the test clock mux as well. That arc is cut, so the APB flops stay on
# apb_clk, and the test path is timed in shift and capture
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
# Scan ports (core_clk)
# ============================================================================

# The shift budget of 10 ns in 40, scaled to the core period, so that the
# flow buffers scan_en and repairs hold at the ends of the chains
set scan_budget [expr {0.25 * $core_period}]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# ============================================================================
# Resets and scan_mode
# ============================================================================

# Both resets are asynchronous, and scan_mode changes only between tests. A
# zero input delay names each one's domain, and the bound of one core period
# with no hold check replaces its checks
set_input_delay {*}$core_outside 0.0 [get_ports {core_rst_n scan_mode}]
set_input_delay {*}$apb_outside  0.0 [get_ports apb_presetn]
set static_inputs [get_ports {core_rst_n apb_presetn scan_mode}]
set_max_delay $core_period -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# ============================================================================
# Crossings between core_clk and apb_clk
# ============================================================================

# The clocks are asynchronous. Every crossing goes through the request and
# acknowledge synchronizers, reads data held stable by the handshake, or
# passes a lockup latch of a scan chain, so each path is bounded to one core
# period with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
