# Global-route overflow in the spine band past the sensor (DR12). The band is
# the spine between the west and east slices, over the height of the sensor
# and its keep-out with 10 um on either side. The router is run again on the
# database after the clock tree, with the flow's layer settings, and may
# finish with overflow so that it can be counted.
read_db $::env(CHECK_ODB)
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/fastroute.tcl

# BAND
set west {}
set east {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "depth_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [[$block getDieArea] dx] / 2 } {
    lappend west [$box xMax]
  } else {
    lappend east [$box xMin]
  }
}
if { [llength $west] != 2 || [llength $east] != 2 } {
  puts "FAIL: expected two slices on each side, found [llength $west] and [llength $east]"
  exit 1
}
set sensor [$block findInst u_sensor]
if { $sensor == "NULL" } {
  puts "FAIL: no sensor instance u_sensor"
  exit 1
}
set band_x0 [tcl::mathfunc::max {*}$west]
set band_x1 [tcl::mathfunc::min {*}$east]
set band_y0 [expr { [[$sensor getBBox] yMin] - 14 * $dbu }]
set band_y1 [expr { [[$sensor getBBox] yMax] + 14 * $dbu }]
puts [format "Band %.2f %.2f %.2f %.2f um" [expr { $band_x0 / double($dbu) }] [expr { $band_y0 / double($dbu) }] \
  [expr { $band_x1 / double($dbu) }] [expr { $band_y1 / double($dbu) }]]

# ROUTE
set report $::env(CHECK_REPORT)
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose

# OVERFLOW IN THE BAND
# The congestion report lists each overflowing cell with its box.
set in_band 0
set total 0
if { [file exists $report] } {
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      incr total
      if { $x1 * $dbu > $band_x0 && $x0 * $dbu < $band_x1 && $y1 * $dbu > $band_y0 && $y0 * $dbu < $band_y1 } {
        incr in_band
      }
    } elseif { [regexp {bbox} $line] } {
      puts "FAIL: unparsed line in the congestion report: $line"
      exit 1
    }
  }
  close $stream
}
puts "Overflowing cells: $total in the die, $in_band in the band"
if { $in_band > 0 } {
  puts "FAIL: global-route overflow in the spine band"
  exit 1
}
puts "PASS: no global-route overflow in the spine band"
