name,figure,value
bragg_locator,bench_cycles,74075
bragg_locator,bench_disk_ring_worst_frame_cycles,4192
bragg_locator,bench_workload_cycles,25263
bragg_locator,bench_worst_frame_cycles,4168
bragg_locator,cell_area_um2,1.74232e+06
bragg_locator,core_area_um2,4.62373e+06
bragg_locator,die_area_um2,4.72013e+06
bragg_locator,excepted_endpoints,8
bragg_locator,exceptions,8
bragg_locator,hold_slack_ns,0.041673
bragg_locator,max_delays_ns,3
bragg_locator,period_ns,7.519
bragg_locator,power_mw,89.4175
bragg_locator,setup_slack_ns,0.300804
bragg_locator,synth_cells,69162
bragg_locator,timed_endpoints,79334
bragg_locator,wire_length_um,6.67441e+06
bragg_locator-eco138,bench_cycles,74075
bragg_locator-eco138,bench_disk_ring_worst_frame_cycles,4192
bragg_locator-eco138,bench_workload_cycles,25263
bragg_locator-eco138,bench_worst_frame_cycles,4168
bragg_locator-eco138,cell_area_um2,1.74256e+06
bragg_locator-eco138,core_area_um2,4.62373e+06
bragg_locator-eco138,die_area_um2,4.72013e+06
bragg_locator-eco138,eco_added_area_pct,0.0135378
bragg_locator-eco138,eco_changed_cells_pct,0.0232444
bragg_locator-eco138,excepted_endpoints,8
bragg_locator-eco138,exceptions,8
bragg_locator-eco138,hold_slack_ns,0.050684
bragg_locator-eco138,max_delays_ns,3
bragg_locator-eco138,period_ns,7.246
bragg_locator-eco138,power_mw,92.7986
bragg_locator-eco138,setup_slack_ns,0.101653
bragg_locator-eco138,synth_cells,69162
bragg_locator-eco138,timed_endpoints,79334
bragg_locator-eco138,wire_length_um,6.6744e+06
