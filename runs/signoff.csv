name,figure,value
hollyhock_xmisr,bench_link_rate_pct,100
hollyhock_xmisr,cell_area_um2,1.61905e+06
hollyhock_xmisr,core_area_um2,3.62272e+06
hollyhock_xmisr,die_area_um2,3.70843e+06
hollyhock_xmisr,excepted_endpoints,496
hollyhock_xmisr,exceptions,17
hollyhock_xmisr,hold_slack_ns,0.011949
hollyhock_xmisr,max_delays_ns,6.45
hollyhock_xmisr,period_ns,6.45
hollyhock_xmisr,power_mw,100.753
hollyhock_xmisr,setup_slack_ns,0.289486
hollyhock_xmisr,synth_cells,66749
hollyhock_xmisr,timed_endpoints,93871
hollyhock_xmisr,wire_length_um,5.97842e+06
hollyhock_xmisr_b,bench_link_rate_pct,100
hollyhock_xmisr_b,cell_area_um2,1.61905e+06
hollyhock_xmisr_b,core_area_um2,3.62272e+06
hollyhock_xmisr_b,die_area_um2,3.70843e+06
hollyhock_xmisr_b,eco_cells_added,0
hollyhock_xmisr_b,excepted_endpoints,496
hollyhock_xmisr_b,exceptions,17
hollyhock_xmisr_b,hold_slack_ns,0.011958
hollyhock_xmisr_b,max_delays_ns,6.45
hollyhock_xmisr_b,period_ns,6.45
hollyhock_xmisr_b,power_mw,100.671
hollyhock_xmisr_b,setup_slack_ns,0.287409
hollyhock_xmisr_b,synth_cells,66464
hollyhock_xmisr_b,timed_endpoints,93878
hollyhock_xmisr_b,wire_length_um,5.98948e+06
hollyhock_xmisr_deep,bench_link_rate_pct,100
hollyhock_xmisr_deep,cell_area_um2,1.65951e+06
hollyhock_xmisr_deep,core_area_um2,3.91028e+06
hollyhock_xmisr_deep,die_area_um2,3.99806e+06
hollyhock_xmisr_deep,excepted_endpoints,496
hollyhock_xmisr_deep,exceptions,17
hollyhock_xmisr_deep,hold_slack_ns,0.033927
hollyhock_xmisr_deep,max_delays_ns,7.14
hollyhock_xmisr_deep,period_ns,7.14
hollyhock_xmisr_deep,power_mw,93.6477
hollyhock_xmisr_deep,setup_slack_ns,0.41089
hollyhock_xmisr_deep,synth_cells,67471
hollyhock_xmisr_deep,timed_endpoints,95886
hollyhock_xmisr_deep,wire_length_um,6.20849e+06
hollyhock_xmisr_deep_parity,bench_link_rate_pct,100
hollyhock_xmisr_deep_parity,cell_area_um2,1.66386e+06
hollyhock_xmisr_deep_parity,core_area_um2,3.91028e+06
hollyhock_xmisr_deep_parity,die_area_um2,3.99806e+06
hollyhock_xmisr_deep_parity,eco_cells_added_or_moved,394
hollyhock_xmisr_deep_parity,excepted_endpoints,496
hollyhock_xmisr_deep_parity,exceptions,17
hollyhock_xmisr_deep_parity,hold_slack_ns,0.046113
hollyhock_xmisr_deep_parity,max_delays_ns,7.14
hollyhock_xmisr_deep_parity,period_ns,7.14
hollyhock_xmisr_deep_parity,power_mw,93.9355
hollyhock_xmisr_deep_parity,setup_slack_ns,0.409901
hollyhock_xmisr_deep_parity,synth_cells,67767
hollyhock_xmisr_deep_parity,timed_endpoints,95866
hollyhock_xmisr_deep_parity,wire_length_um,6.25818e+06
hollyhock_xmisr_parity,bench_link_rate_pct,100
hollyhock_xmisr_parity,cell_area_um2,1.62315e+06
hollyhock_xmisr_parity,core_area_um2,3.62272e+06
hollyhock_xmisr_parity,die_area_um2,3.70843e+06
hollyhock_xmisr_parity,eco_cells_added_or_moved,347
hollyhock_xmisr_parity,excepted_endpoints,496
hollyhock_xmisr_parity,exceptions,17
hollyhock_xmisr_parity,hold_slack_ns,0.012306
hollyhock_xmisr_parity,max_delays_ns,6.45
hollyhock_xmisr_parity,period_ns,6.45
hollyhock_xmisr_parity,power_mw,101.123
hollyhock_xmisr_parity,setup_slack_ns,0.284849
hollyhock_xmisr_parity,synth_cells,66900
hollyhock_xmisr_parity,timed_endpoints,93863
hollyhock_xmisr_parity,wire_length_um,6.02323e+06
hollyhock_xmisr_parity_b,bench_link_rate_pct,100
hollyhock_xmisr_parity_b,cell_area_um2,1.62315e+06
hollyhock_xmisr_parity_b,core_area_um2,3.62272e+06
hollyhock_xmisr_parity_b,die_area_um2,3.70843e+06
hollyhock_xmisr_parity_b,eco_cells_added,0
hollyhock_xmisr_parity_b,excepted_endpoints,496
hollyhock_xmisr_parity_b,exceptions,17
hollyhock_xmisr_parity_b,hold_slack_ns,0.012331
hollyhock_xmisr_parity_b,max_delays_ns,6.45
hollyhock_xmisr_parity_b,period_ns,6.45
hollyhock_xmisr_parity_b,power_mw,101.04
hollyhock_xmisr_parity_b,setup_slack_ns,0.284226
hollyhock_xmisr_parity_b,synth_cells,67223
hollyhock_xmisr_parity_b,timed_endpoints,93870
hollyhock_xmisr_parity_b,wire_length_um,6.03421e+06
