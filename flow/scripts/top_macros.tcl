# SLICES, REORDER ROW AND SENSOR
# The slices stand in a 2x2 around the spine, the east pair R0 and the west
# pair MY, so that every port edge faces the spine. u_slice0 and u_slice1 are
# the north pair, u_slice0 and u_slice2 the west pair.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set die_center_y [expr { [[$block getDieArea] yMax] / 2.0 / $dbu }]
# The spine was 48 um in the first floorplan. Its 39,000 cells (more than
# twice the plan's 16,000) filled it to 62% at placement, and global routing
# overflowed where the west slices' ports meet the channel (runs/R7). At
# 58 um the placed cells take about 54% of the free spine.
set spine_width 58.05
set slice_channel 10.0
set site_pitch 0.054
set track_pitch 0.048

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc place_fixed { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-36s %-4s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

proc find_inst { pattern master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 940 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# SLICES
set slice_master [[find_inst {^u_slice0$} depth_slice] getMaster]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]
set west_x [snap_up $core_x0 $site_pitch]
set east_x [snap_up [expr { $west_x + $slice_width + $spine_width }] $site_pitch]
set south_y [snap_up [expr { $core_y0 + 0.02 }] $track_pitch]
set north_y [snap_up [expr { $south_y + $slice_height + $slice_channel }] $track_pitch]
place_fixed [find_inst {^u_slice0$} depth_slice] $west_x $north_y MY
place_fixed [find_inst {^u_slice1$} depth_slice] $east_x $north_y R0
place_fixed [find_inst {^u_slice2$} depth_slice] $west_x $south_y MY
place_fixed [find_inst {^u_slice3$} depth_slice] $east_x $south_y R0
set spine_x0 [expr { $west_x + $slice_width }]
set spine_x1 $east_x
set south_top [expr { $south_y + $slice_height }]

# CHANNELS
# The placer spread 4,100 top cells into the channels between the slices,
# whose nets then crowded the channel mouths. Soft blockages keep global
# placement out, while port and repair buffers may still stand there.
foreach {x0 x1} [list [$core xMin] [expr { round($spine_x0 * $dbu) }] \
    [expr { round($spine_x1 * $dbu) }] [$core xMax]] {
  set channel [odb::dbBlockage_create $block $x0 [expr { round($south_top * $dbu) }] \
    $x1 [expr { round($north_y * $dbu) }]]
  $channel setSoft
}

# REORDER ROW
# Just north of the die center. A (MY) and B (R0) face each other across one
# pin channel and C (R0) has its own: 3 x 8.36 + 2 x 8 = 41.1 um, centered in
# the spine.
set reorder_channel 8.0
set reorder_a [find_inst {u_reorder_a\M} fakeregfile_128x64]
set reorder_width [expr { [[$reorder_a getMaster] getWidth] / double($dbu) }]
set row_width [expr { 3 * $reorder_width + 2 * $reorder_channel }]
set row_y [snap_up [expr { $die_center_y + 2.0 }] $track_pitch]
set x [snap_down [expr { ($spine_x0 + $spine_x1 - $row_width) / 2 }] $site_pitch]
place_fixed $reorder_a $x $row_y MY
set x [snap_up [expr { $x + $reorder_width + $reorder_channel }] $site_pitch]
place_fixed [find_inst {u_reorder_b\M} fakeregfile_128x64] $x $row_y R0
set x [snap_up [expr { $x + $reorder_width + $reorder_channel }] $site_pitch]
place_fixed [find_inst {u_reorder_c\M} fakeregfile_128x64] $x $row_y R0

# SENSOR
# West side of the spine, in front of the top of the south-west slice and
# next to the mouth of the channel between the west slices. Its pins (east
# edge, M4) face the spine. The 4 um keep-out is an instance halo, which also
# cuts the rows, and a hard placement blockage. M1 to M5 are blocked over the
# outline. M4 stays open in the pin strip
# that the sensor's own view leaves open.
set keepout 4.0
set sensor [find_inst {^u_sensor$} thermal_droop_sensor]
set sensor_width [expr { [[$sensor getMaster] getWidth] / double($dbu) }]
set sensor_height [expr { [[$sensor getMaster] getHeight] / double($dbu) }]
set sensor_x [snap_up [expr { $spine_x0 + $keepout + 0.2 }] $site_pitch]
set sensor_y [snap_down [expr { $south_top - $keepout - 0.2 - $sensor_height }] $track_pitch]
place_fixed $sensor $sensor_x $sensor_y R0

set x0 [expr { round($sensor_x * $dbu) }]
set y0 [expr { round($sensor_y * $dbu) }]
set x1 [expr { round(($sensor_x + $sensor_width) * $dbu) }]
set y1 [expr { round(($sensor_y + $sensor_height) * $dbu) }]
set margin [expr { round($keepout * $dbu) }]
odb::dbBox_create $sensor $margin $margin $margin $margin
odb::dbBlockage_create $block [expr { $x0 - $margin }] [expr { $y0 - $margin }] \
  [expr { $x1 + $margin }] [expr { $y1 + $margin }]
foreach layer {M1 M2 M3 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
set strip [expr { round(0.24 * $dbu) }]
set pin_y0 [expr { $y0 + round(3.888 * $dbu) }]
set pin_y1 [expr { $y0 + round(12.336 * $dbu) }]
set m4 [$tech findLayer M4]
odb::dbObstruction_create $block $m4 $x0 $y0 [expr { $x1 - $strip }] $y1
odb::dbObstruction_create $block $m4 [expr { $x1 - $strip }] $y0 $x1 $pin_y0
odb::dbObstruction_create $block $m4 [expr { $x1 - $strip }] $pin_y1 $x1 $y1
