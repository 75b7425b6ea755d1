# FULL ROUTE
# In runs/R31 the incremental route after hold repair looped five nets of 61
# to 101 um over 360 to 446 um on M6 and M7 round the slices, and the routed
# top missed setup on them by up to 332.6 ps at SS. A full route of the same
# placement routed them at their length with no overflow, so the repaired
# placement is routed again in full before the guides are kept.
global_route -congestion_report_file $::global_route_congestion_report \
  {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# TIMING ON THE FINAL ROUTES
puts "Global route, final estimate:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_final_limits.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_final.rpt
