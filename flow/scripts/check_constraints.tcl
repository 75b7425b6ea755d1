# CONSTRAINT CHECKS
# Every STA warning while the committed SDC is read fails, and so does any
# finding of check_setup, unconstrained endpoints first.
set failures 0
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set sdc_file $::env(CHECK_SDC)
set mode [regsub {^.*_([a-z]+)\.sdc$} $sdc_file {\1}]
utl::redirectStringBegin
set read_error [catch { read_sdc $sdc_file } message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if { $read_error } {
  puts "FAIL: $sdc_file does not read: $message"
  incr failures
}
foreach line [split $log \n] {
  if { [string match {*WARNING STA-*} $line] } {
    puts "FAIL: $sdc_file: $line"
    incr failures
  }
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate looks unclocked. Shift mode is
# held to its SDC alone, and sign-off times it.
if { $mode == "func" } {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  foreach line [split $log \n] {
    if { [regexp {^(Warning|Error)|WARNING|ERROR} $line] } {
      puts "FAIL: check_setup: $line"
      incr failures
    }
  }
}

# WORST PATHS
# Setup at the slow corner, with the logic depth counted in cells that are
# not buffers or inverters.
set report [open $::env(REPORTS_DIR)/worst_paths_$mode.rpt w]
set wns [sta::worst_slack_cmd max]
puts $report [format "WNS %.1f ps  TNS %.1f ps" [expr { min(0, $wns) * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
puts $report [format "%-10s %-6s %-60s %s" slack depth startpoint endpoint]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set depth 0
  set start ""
  foreach pin [lreverse $pins] {
    set cell [[$pin instance] liberty_cell]
    set clock_tree [expr { [lsearch -exact $clock_names [get_full_name $pin]] >= 0 || \
      ($cell != "NULL" && [string match ICG* [$cell name]]) }]
    if { $start == "" && !$clock_tree } {
      set start [get_full_name $pin]
    }
    if { $cell != "NULL" && [$pin is_driver] && !$clock_tree && ![regexp {^(BUF|INV|HB)} [$cell name]] } {
      incr depth
    }
  }
  puts $report [format "%-10.1f %-6d %-60s %s" [expr { [$path_end slack] * 1e12 }] $depth \
    $start [get_full_name [$path_end pin]]]
}

# Vt mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr counts $vt
  }
}
set cells [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
puts $report [format "Cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr { 100.0 * [dict get $counts L] / $cells }] [expr { 100.0 * [dict get $counts R] / $cells }] \
  [expr { 100.0 * [dict get $counts SL] / $cells }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/worst_paths_$mode.rpt]

if { $failures > 0 } {
  puts "$failures constraint failures"
  exit 1
}
