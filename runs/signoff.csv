name,figure,value
bragg_locator,bench_cycles,74075
bragg_locator,bench_disk_ring_worst_frame_cycles,4192
bragg_locator,bench_workload_cycles,25263
bragg_locator,bench_worst_frame_cycles,4168
bragg_locator,cell_area_um2,1.74025e+06
bragg_locator,core_area_um2,4.62373e+06
bragg_locator,die_area_um2,4.72013e+06
bragg_locator,excepted_endpoints,8
bragg_locator,exceptions,8
bragg_locator,hold_slack_ns,0.048061
bragg_locator,max_delays_ns,3
bragg_locator,period_ns,7.519
bragg_locator,power_mw,89.501
bragg_locator,setup_slack_ns,0.360932
bragg_locator,synth_cells,69105
bragg_locator,timed_endpoints,79343
bragg_locator,wire_length_um,6.54228e+06
bragg_locator-eco138,bench_cycles,74075
bragg_locator-eco138,bench_disk_ring_worst_frame_cycles,4192
bragg_locator-eco138,bench_workload_cycles,25263
bragg_locator-eco138,bench_worst_frame_cycles,4168
bragg_locator-eco138,cell_area_um2,1.74045e+06
bragg_locator-eco138,core_area_um2,4.62373e+06
bragg_locator-eco138,die_area_um2,4.72013e+06
bragg_locator-eco138,eco_added_area_pct,0.0114687
bragg_locator-eco138,eco_changed_cells_pct,0.0185825
bragg_locator-eco138,excepted_endpoints,8
bragg_locator-eco138,exceptions,8
bragg_locator-eco138,hold_slack_ns,0.050417
bragg_locator-eco138,max_delays_ns,3
bragg_locator-eco138,period_ns,7.246
bragg_locator-eco138,power_mw,92.8885
bragg_locator-eco138,setup_slack_ns,0.111016
bragg_locator-eco138,synth_cells,69105
bragg_locator-eco138,timed_endpoints,79343
bragg_locator-eco138,wire_length_um,6.5433e+06
