# Global-route overflow in the spine band past the sensor (DR12). The band is
# the spine between the west and east slices, over the height of the sensor
# with 14 um on either side. The die's overflow comes from the final table in
# the global route's log. The router writes its congestion report only when
# that overflow is not zero, and the overflowing cells then come from it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# FINAL TABLE
set log_file $::env(CHECK_LOG)
if { ![file exists $log_file] } {
  puts "FAIL: no global route log $log_file"
  exit 1
}
set stream [open $log_file]
set final 0
set die_overflow ""
while { [gets $stream line] >= 0 } {
  if { [string match "*GRT-0096*Final congestion report*" $line] } {
    set final 1
    set die_overflow ""
  } elseif { $final && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> value] } {
    set die_overflow $value
    set final 0
  }
}
close $stream
if { $die_overflow == "" } {
  puts "FAIL: no final congestion table in $log_file"
  exit 1
}
puts "Global route overflow in the die: $die_overflow"
if { $die_overflow == 0 } {
  puts "PASS: no global-route overflow in the die, so none in the spine band"
  exit 0
}
set report $::env(CHECK_REPORT)
if { ![file exists $report] } {
  puts "FAIL: no congestion report $report"
  exit 1
}

# OVERFLOW IN THE BAND
# The congestion report lists each overflowing cell with its box.
set in_band 0
set total 0
if { 1 } {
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
