name,figure,value
hollyhock_xmisr,bench_link_rate_pct,100
hollyhock_xmisr,cell_area_um2,1.67471e+06
hollyhock_xmisr,core_area_um2,3.83134e+06
hollyhock_xmisr,die_area_um2,3.92662e+06
hollyhock_xmisr,excepted_endpoints,494
hollyhock_xmisr,exceptions,17
hollyhock_xmisr,hold_slack_ns,0.05483
hollyhock_xmisr,max_delays_ns,7.14
hollyhock_xmisr,period_ns,7.14
hollyhock_xmisr,power_mw,134.632
hollyhock_xmisr,setup_slack_ns,0.737288
hollyhock_xmisr,synth_cells,80519
hollyhock_xmisr,timed_endpoints,92914
hollyhock_xmisr,wire_length_um,5.52069e+06
hollyhock_xmisr_parity,bench_link_rate_pct,100
hollyhock_xmisr_parity,cell_area_um2,1.67878e+06
hollyhock_xmisr_parity,core_area_um2,3.83134e+06
hollyhock_xmisr_parity,die_area_um2,3.92662e+06
hollyhock_xmisr_parity,eco_cells_added_or_moved,346
hollyhock_xmisr_parity,excepted_endpoints,494
hollyhock_xmisr_parity,exceptions,17
hollyhock_xmisr_parity,hold_slack_ns,0.070014
hollyhock_xmisr_parity,max_delays_ns,7.14
hollyhock_xmisr_parity,period_ns,7.14
hollyhock_xmisr_parity,power_mw,134.89
hollyhock_xmisr_parity,setup_slack_ns,0.442468
hollyhock_xmisr_parity,synth_cells,81279
hollyhock_xmisr_parity,timed_endpoints,92906
hollyhock_xmisr_parity,wire_length_um,5.56407e+06
