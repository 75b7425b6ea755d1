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

# REPAIR AT GLOBAL ROUTE
# In runs/R8 repair at global route was stopped after 33 minutes, still in
# repair_design, with scan enable unbuffered (9,188 pins). Scan enable and
# test mode are now buffered after the tree (cts_post.tcl), and the top is
# repaired here against the global routes, which see the long clock and data
# wires that the placement estimate missed. As after the tree, the clock cells
# are held (top_clock_cells.tcl), setup repair stops after 300 iterations
# and works on every failing endpoint, not only on the worst tenth that
# TNS_END_PERCENT gives the tree step (R16 left 168 endpoints failing here),
# hold repair runs on its own, and the hold endpoints that it leaves get delay
# cells of their own (hold_fix_top.tcl).
source [file join [file dirname [info script]] top_clock_cells.tcl]
source [file join [file dirname [info script]] hold_fix_top.tcl]
source [file join [file dirname [info script]] grt_slice_clock_top.tcl]
if { [info commands repair_timing_helper_stock] == "" } {
  rename repair_timing_helper repair_timing_helper_stock
}
# The SDC is read again against the global routes first, so that the port
# budgets count from the routed tree, as sign-off's do. In runs/R12 the
# reference register chosen at the tree step hung on a leaf that the route
# made 188 ps at SS, and every port budget moved about 90 ps later with it
# (setup -222.7 ps at shd_data[24] after repair). The slices' clock is then
# balanced against the top's registers on the global routes
# (grt_slice_clock_top.tcl), so are the SRAMs that lead by more than their
# advance allows, and the worst paths before repair go to
# 5_1_grt_before_repair.rpt.
proc repair_timing_helper { args } {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  if { [info exists ::env(GRT_SLICE_CLOCK)] && $::env(GRT_SLICE_CLOCK) } {
    balance_slice_clock $block
  }
  if { [info exists ::env(GRT_SRAM_CLOCK)] && $::env(GRT_SRAM_CLOCK) } {
    balance_sram_clocks $block
  }
  set report $::env(REPORTS_DIR)/5_1_grt_before_repair.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  set_clock_cells_dont_touch $block 1
  repair_timing_helper_stock {*}$args -setup -max_iterations 300 -repair_tns 100
  repair_timing_helper_stock {*}$args -hold -max_iterations 2000 -max_buffer_percent 30
  fix_hold_endpoints 6
  set_clock_cells_dont_touch $block 0
}

# REPAIR DESIGN AT GLOBAL ROUTE
# In runs/R13 (R12's tree) the worst setup path before any repair at global
# route was -115.3 ps; after repair_design (96 buffers in 62 nets), the
# legalization (largest displacement 81.2 um) and the incremental route, a path from
# the slot queues to a slice pin stood at -426.2 ps, through an AO21x1
# driving 64.8 fF at 731 ps of slew to a placement buffer. Slew and
# capacitance are repaired after the tree on the placement estimate, and the
# post-route ECO sizes the drivers that stay over the limit, so the top
# repairs only the scan enable nets here unless GRT_REPAIR_DESIGN is 1.
#
# The tree step's repair_design is meant to buffer scan enable, but in
# runs/R31 it left the port buffer driving all 9,269 scan enables (205 ns of
# slew at SS). The same command on the tree stage's database in a session of
# its own put 205 buffers on that net, so the scan enable tree is built here,
# with every other net held.
proc scan_enable_nets { block } {
  set nets {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

if { ![info exists ::env(GRT_REPAIR_DESIGN)] || !$::env(GRT_REPAIR_DESIGN) } {
  proc repair_design_helper { args } {
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -global_routing
    set free [scan_enable_nets $block]
    set held {}
    foreach net [get_nets *] {
      if { [lsearch -exact $free [get_full_name $net]] < 0 } {
        lappend held $net
      }
    }
    puts "Scan enable repair: [llength $free] nets free, [llength $held] held"
    set_dont_touch $held
    repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
    unset_dont_touch $held
    set fanout 0
    foreach name [scan_enable_nets $block] {
      set fanout [expr { max($fanout, [[$block findNet $name] getITermCount] - 1) }]
    }
    puts "Scan enable nets after repair: [llength [scan_enable_nets $block]], largest fanout $fanout"
  }
}

# LEGALIZATION
# The slices' views ask for 100 ps of slew at their inputs, and repair at
# global route in R11 put 113 long wire buffers on routes over the slices,
# beyond the 27 um that detailed placement searches by default (DPL-0036).
# As after the tree, a cell may move up to 100 um.
if { [info commands detailed_placement_stock] == "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    detailed_placement_stock -max_displacement {100 100} {*}$args
  }
}

# CLOCK BRANCH BUFFERS
# Branch buffers that the tree builder left in a narrow channel between
# macros move past its end before the global route
# (grt_clock_channels_top.tcl, the IR item of runs/R15).
source [file join [file dirname [info script]] grt_clock_channels_top.tcl]
clear_clock_channels [ord::get_db_block]
