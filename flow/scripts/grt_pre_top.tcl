# OLD REPORTS
# The router writes a congestion report only when it overflows, so the
# reports of an earlier route are removed first.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}

# INCREMENTAL ROUTES
# The top is routed with its overflow left for detailed routing, and the
# flow's incremental global routes after repair must accept that overflow
# too, or they stop the step (GRT-0116).
rename global_route global_route_stock
proc global_route { args } {
  if { "-end_incremental" in $args } {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
