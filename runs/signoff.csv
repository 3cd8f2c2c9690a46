name,figure,value
bragg_locator,bench_cycles,27629
bragg_locator,bench_disk_ring_worst_frame_cycles,4178
bragg_locator,bench_workload_cycles,25457
bragg_locator,bench_worst_frame_cycles,4096
bragg_locator,cell_area_um2,1.69852e+06
bragg_locator,core_area_um2,4.62373e+06
bragg_locator,die_area_um2,4.72013e+06
bragg_locator,excepted_endpoints,8
bragg_locator,exceptions,8
bragg_locator,hold_slack_ns,0.036819
bragg_locator,max_delays_ns,3
bragg_locator,period_ns,7.519
bragg_locator,power_mw,140.061
bragg_locator,setup_slack_ns,0.291656
bragg_locator,synth_cells,72116
bragg_locator,timed_endpoints,73406
bragg_locator,wire_length_um,6.46978e+06
