# DEPTH AND SUMMARY MACROS
# The macros stand against the north and south core edges, east of center,
# with their pin edge (west, M4) facing the lane logic. Each pin edge keeps a
# channel of pin_channel um to the next macro or to the logic. The north row
# of three takes 3 x 8.36 + 2 x 7.0 = 39.1 um, which keeps the summary macro
# east of the center of the 79.1 um core. An 8 um channel would not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set pin_channel 7.0
set site_pitch 0.054
set track_pitch 0.048

proc find_macro_insts { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

set depth_insts [find_macro_insts $block fakeregfile_128x64]
set summary_insts [find_macro_insts $block fakeregfile_64x64]
if { [llength $depth_insts] != 4 || [llength $summary_insts] != 1 } {
  utl::error FLW 910 "expected 4 fakeregfile_128x64 and 1 fakeregfile_64x64,\
    found [llength $depth_insts] and [llength $summary_insts]"
}
foreach inst $depth_insts {
  if { ![regexp {u_depth([0-3])} [$inst getName] -> lane] } {
    utl::error FLW 911 "[$inst getName] is not under u_depth0..u_depth3"
  }
  set depth($lane) $inst
}

# Rows from east to west: north holds lanes 1 and 0 and the summary, south
# holds lanes 3 and 2.
set rows [list \
  north [list $depth(1) $depth(0) [lindex $summary_insts 0]] \
  south [list $depth(3) $depth(2)]]

foreach {edge insts} $rows {
  set x_east $core_x1
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    set x [snap_down [expr { $x_east - $width }] $site_pitch]
    if { $edge == "north" } {
      set y [snap_down [expr { $core_y1 - $height }] $track_pitch]
    } else {
      set y [snap_up $core_y0 $track_pitch]
    }
    $inst setOrient R0
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-32s %s at (%.3f, %.3f) R0" [$inst getName] $edge $x $y]
    set x_east [expr { $x - $pin_channel }]
  }
}
