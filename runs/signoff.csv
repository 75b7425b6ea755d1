name,figure,value
depth_arbiter,bench_cycles,2223
depth_arbiter,bench_early_latency_cycles,10
depth_arbiter,bench_samples_per_cycle,16
depth_arbiter,bench_samples_per_cycle_one_slot,8
depth_arbiter,cell_area_um2,7220.88
depth_arbiter,core_area_um2,48832.2
depth_arbiter,die_area_um2,51638.9
depth_arbiter,excepted_endpoints,2472
depth_arbiter,exceptions,15
depth_arbiter,hold_slack_ns,0.003545
depth_arbiter,max_delays_ns,0.909
depth_arbiter,period_ns,0.909
depth_arbiter,power_mw,237.804
depth_arbiter,setup_slack_ns,0.004026
depth_arbiter,synth_cells,37889
depth_arbiter,timed_endpoints,41968
depth_arbiter,wire_length_um,487335
depth_slice,bench_cycles,2223
depth_slice,bench_early_latency_cycles,10
depth_slice,bench_samples_per_cycle,16
depth_slice,bench_samples_per_cycle_one_slot,8
depth_slice,cell_area_um2,3831.81
depth_slice,core_area_um2,8351.64
depth_slice,die_area_um2,8552.26
depth_slice,excepted_endpoints,0
depth_slice,exceptions,3
depth_slice,hold_slack_ns,0.00502
depth_slice,period_ns,0.909
depth_slice,power_mw,47.8217
depth_slice,setup_slack_ns,0.023824
depth_slice,synth_cells,24645
depth_slice,timed_endpoints,21690
depth_slice,wire_length_um,194457
