name,figure,value
depth_slice,bench_cycles,2223
depth_slice,bench_early_latency_cycles,10
depth_slice,bench_samples_per_cycle,16
depth_slice,bench_samples_per_cycle_one_slot,8
depth_slice,cell_area_um2,3975.25
depth_slice,core_area_um2,8351.64
depth_slice,die_area_um2,8552.26
depth_slice,excepted_endpoints,0
depth_slice,exceptions,4
depth_slice,hold_slack_ns,0.004169
depth_slice,period_ns,0.909
depth_slice,power_mw,47.884
depth_slice,setup_slack_ns,0.000672
depth_slice,synth_cells,24645
depth_slice,timed_endpoints,17640
depth_slice,wire_length_um,194113
