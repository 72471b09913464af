name,figure,value
hollyhock_xmisr,bench_link_rate_pct,100
hollyhock_xmisr,cell_area_um2,1.58462e+06
hollyhock_xmisr,core_area_um2,3.62272e+06
hollyhock_xmisr,die_area_um2,3.70843e+06
hollyhock_xmisr,excepted_endpoints,496
hollyhock_xmisr,exceptions,17
hollyhock_xmisr,hold_slack_ns,0.022093
hollyhock_xmisr,max_delays_ns,6.45
hollyhock_xmisr,period_ns,6.45
hollyhock_xmisr,power_mw,101.221
hollyhock_xmisr,setup_slack_ns,0.095719
hollyhock_xmisr,synth_cells,66749
hollyhock_xmisr,timed_endpoints,93871
hollyhock_xmisr,wire_length_um,5.92384e+06
hollyhock_xmisr_parity,bench_link_rate_pct,100
hollyhock_xmisr_parity,cell_area_um2,1.58879e+06
hollyhock_xmisr_parity,core_area_um2,3.62272e+06
hollyhock_xmisr_parity,die_area_um2,3.70843e+06
hollyhock_xmisr_parity,eco_cells_added_or_moved,347
hollyhock_xmisr_parity,excepted_endpoints,496
hollyhock_xmisr_parity,exceptions,17
hollyhock_xmisr_parity,hold_slack_ns,0.022167
hollyhock_xmisr_parity,max_delays_ns,6.45
hollyhock_xmisr_parity,period_ns,6.45
hollyhock_xmisr_parity,power_mw,101.59
hollyhock_xmisr_parity,setup_slack_ns,0.095836
hollyhock_xmisr_parity,synth_cells,66900
hollyhock_xmisr_parity,timed_endpoints,93863
hollyhock_xmisr_parity,wire_length_um,5.97015e+06
