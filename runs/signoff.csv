name,figure,value
hollyhock_xmisr,bench_link_rate_pct,100
hollyhock_xmisr,cell_area_um2,1.58885e+06
hollyhock_xmisr,core_area_um2,3.83134e+06
hollyhock_xmisr,die_area_um2,3.92662e+06
hollyhock_xmisr,excepted_endpoints,500
hollyhock_xmisr,exceptions,17
hollyhock_xmisr,hold_slack_ns,0.048302
hollyhock_xmisr,max_delays_ns,7.14
hollyhock_xmisr,period_ns,7.14
hollyhock_xmisr,power_mw,91.8314
hollyhock_xmisr,setup_slack_ns,0.320574
hollyhock_xmisr,synth_cells,66581
hollyhock_xmisr,timed_endpoints,93874
hollyhock_xmisr,wire_length_um,6.03571e+06
hollyhock_xmisr_parity,bench_link_rate_pct,100
hollyhock_xmisr_parity,cell_area_um2,1.59295e+06
hollyhock_xmisr_parity,core_area_um2,3.83134e+06
hollyhock_xmisr_parity,die_area_um2,3.92662e+06
hollyhock_xmisr_parity,eco_cells_added_or_moved,346
hollyhock_xmisr_parity,excepted_endpoints,500
hollyhock_xmisr_parity,exceptions,17
hollyhock_xmisr_parity,hold_slack_ns,0.052716
hollyhock_xmisr_parity,max_delays_ns,7.14
hollyhock_xmisr_parity,period_ns,7.14
hollyhock_xmisr_parity,power_mw,92.1797
hollyhock_xmisr_parity,setup_slack_ns,0.318954
hollyhock_xmisr_parity,synth_cells,66554
hollyhock_xmisr_parity,timed_endpoints,93866
hollyhock_xmisr_parity,wire_length_um,6.08498e+06
