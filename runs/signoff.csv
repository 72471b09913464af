name,figure,value
hollyhock_xmisr,bench_link_rate_pct,100
hollyhock_xmisr,cell_area_um2,1.58621e+06
hollyhock_xmisr,core_area_um2,3.62272e+06
hollyhock_xmisr,die_area_um2,3.70843e+06
hollyhock_xmisr,excepted_endpoints,500
hollyhock_xmisr,exceptions,17
hollyhock_xmisr,hold_slack_ns,0.008404
hollyhock_xmisr,max_delays_ns,7.14
hollyhock_xmisr,period_ns,7.14
hollyhock_xmisr,power_mw,91.9359
hollyhock_xmisr,setup_slack_ns,0.538062
hollyhock_xmisr,synth_cells,66581
hollyhock_xmisr,timed_endpoints,93874
hollyhock_xmisr,wire_length_um,6.01375e+06
hollyhock_xmisr_parity,bench_link_rate_pct,100
hollyhock_xmisr_parity,cell_area_um2,1.59034e+06
hollyhock_xmisr_parity,core_area_um2,3.62272e+06
hollyhock_xmisr_parity,die_area_um2,3.70843e+06
hollyhock_xmisr_parity,eco_cells_added_or_moved,346
hollyhock_xmisr_parity,excepted_endpoints,500
hollyhock_xmisr_parity,exceptions,17
hollyhock_xmisr_parity,hold_slack_ns,0.00863
hollyhock_xmisr_parity,max_delays_ns,7.14
hollyhock_xmisr_parity,period_ns,7.14
hollyhock_xmisr_parity,power_mw,92.3105
hollyhock_xmisr_parity,setup_slack_ns,0.23907
hollyhock_xmisr_parity,synth_cells,66554
hollyhock_xmisr_parity,timed_endpoints,93866
hollyhock_xmisr_parity,wire_length_um,6.06173e+06
