set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL: $message"
}
proc pass { message } {
  puts "ok:   $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}
proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc layer_number { name } {
  return [[$::tech findLayer $name] getRoutingLevel]
}
proc find_insts { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_center_x [expr { ($die_x0 + $die_x1) / 2 }]
set die_center_y [expr { ($die_y0 + $die_y1) / 2 }]
puts "Checking $level from $::env(CHECK_ODB)"
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }] \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]

# LIMITS
# Slice: 4:3 outline taller than wide, started at 54% of the core.
# Top: near square, 2x2 slices around a spine of about 58 um.
set tolerance 0.1
set limits [dict create \
  depth_slice {max_layer M6 pin_layers {M4} power_layers {M1 M2 M5 M6} \
    aspect {1.30 1.37} utilization {0.50 0.64}} \
  depth_arbiter {max_layer M7 pin_layers {M4 M5 M6 M7} power_layers {M1 M2 M5 M6 M7 M8 M9} \
    aspect {0.90 1.15} utilization {0.05 0.60}}]
if { ![dict exists $limits $level] } {
  fail "no limits for block $level"
  exit 1
}
set limit [dict get $limits $level]

# FLOW SETTINGS
if { $::env(MAX_ROUTING_LAYER) != [dict get $limit max_layer] } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected [dict get $limit max_layer]"
} else {
  pass "signal routing up to $::env(MAX_ROUTING_LAYER)"
}
if { [layer_number $::env(MIN_ROUTING_LAYER)] > 2 } {
  fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is above M2"
}

# OUTLINE AND UTILIZATION
set aspect [expr { ($die_y1 - $die_y0) / ($die_x1 - $die_x0) }]
lassign [dict get $limit aspect] low high
if { $aspect < $low || $aspect > $high } {
  fail [format "height / width %.3f outside %.2f to %.2f" $aspect $low $high]
} else {
  pass [format "height / width %.3f" $aspect]
}

# Fillers and decaps of the final layout take the free rows, so they are
# left out of the utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
set free_density [expr { $cell_area / ($core_area - $macro_area) }]
if { $level == "depth_slice" } {
  set held $utilization
} else {
  set held $free_density
}
lassign [dict get $limit utilization] low high
puts [format "Cells %.1f um2, macros %.1f um2, utilization %.1f%%, density outside macros %.1f%%" \
  $cell_area $macro_area [expr { 100 * $utilization }] [expr { 100 * $free_density }]]
if { $held < $low || $held > $high } {
  fail [format "utilization %.3f outside %.2f to %.2f" $held $low $high]
} else {
  pass [format "utilization %.3f" $held]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  if { $x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || \
       $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance } {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    lassign [box_um [$other getBBox]] u0 v0 u1 v1
    if { $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Free space in front of the pin edge of a macro. The fakeregfile pins are
# on its west edge, so they face west in R0 and MX and east in MY and R180.
proc pin_channel { inst } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set faces_west [expr { [lsearch {R0 MX} [$inst getOrient]] >= 0 }]
  set channel [expr { $faces_west ? $x0 - $::core_x0 : $::core_x1 - $x1 }]
  foreach other $::macros {
    if { $other == $inst } {
      continue
    }
    lassign [box_um [$other getBBox]] u0 v0 u1 v1
    if { $v0 >= $y1 || $y0 >= $v1 } {
      continue
    }
    if { $faces_west && $u1 <= $x0 + $::tolerance } {
      set channel [expr { min($channel, $x0 - $u1) }]
    } elseif { !$faces_west && $u0 >= $x1 - $::tolerance } {
      set channel [expr { min($channel, $u0 - $x1) }]
    }
  }
  return $channel
}

if { $level == "depth_slice" } {
  set depth_macros [find_insts fakeregfile_128x64]
  set summary_macros [find_insts fakeregfile_64x64]
  if { [llength $depth_macros] != 4 || [llength $summary_macros] != 1 } {
    fail "expected 4 depth and 1 summary macro, found [llength $depth_macros] and [llength $summary_macros]"
  }
  set east_edge_used 0
  foreach inst [concat $depth_macros $summary_macros] {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if { [lsearch {R0 MX} [$inst getOrient]] < 0 } {
      fail "macro $name is [$inst getOrient], its pins do not face west"
    }
    if { $x0 < ($core_x0 + $core_x1) / 2 } {
      fail "macro $name lies west of the core center"
    }
    if { abs($y1 - $core_y1) > $tolerance && abs($y0 - $core_y0) > $tolerance } {
      fail "macro $name is not flush with the north or south core edge"
    }
    if { abs($x1 - $core_x1) <= $tolerance } {
      incr east_edge_used
    }
    set channel [pin_channel $inst]
    if { $channel < 7.0 - $tolerance } {
      fail [format "macro %s has %.2f um in front of its pins" $name $channel]
    } else {
      pass [format "macro %s %s at (%.2f, %.2f), %.2f um channel" $name [$inst getOrient] $x0 $y0 $channel]
    }
  }
  if { $east_edge_used != 2 } {
    fail "expected one macro of each row flush with the east core edge, found $east_edge_used"
  }
}

if { $level == "depth_arbiter" } {
  foreach s {0 1 2 3} {
    set inst [$block findInst u_slice$s]
    if { $inst == "NULL" } {
      fail "u_slice$s not found"
      exit 1
    }
    set slice($s) [box_um [$inst getBBox]]
    set east [expr { [lindex $slice($s) 0] > $die_center_x }]
    set orient [$inst getOrient]
    if { ($east && $orient != "R0") || (!$east && $orient != "MY") } {
      fail "u_slice$s is $orient, its ports do not face the spine"
    } else {
      pass "u_slice$s $orient"
    }
  }
  # u_slice0 and 1 are the north pair, 0 and 2 the west pair.
  set spine_x0 [lindex $slice(0) 2]
  set spine_x1 [lindex $slice(1) 0]
  set spine_width [expr { $spine_x1 - $spine_x0 }]
  if { $spine_width < 54 || $spine_width > 62 } {
    fail [format "spine is %.2f um wide" $spine_width]
  } else {
    pass [format "spine %.2f um wide" $spine_width]
  }
  foreach {north south} {0 2 1 3} {
    set channel [expr { [lindex $slice($north) 1] - [lindex $slice($south) 3] }]
    if { $channel <= 0 || $channel > 12 } {
      fail [format "channel between u_slice%s and u_slice%s is %.2f um" $north $south $channel]
    } else {
      pass [format "channel between u_slice%s and u_slice%s %.2f um" $north $south $channel]
    }
  }
  set west_channel_y0 [lindex $slice(2) 3]
  set west_channel_y1 [lindex $slice(0) 1]
  set east_channel_y0 [lindex $slice(3) 3]
  set east_channel_y1 [lindex $slice(1) 1]

  set reorder [find_insts fakeregfile_128x64]
  if { [llength $reorder] != 3 } {
    fail "expected 3 reorder macros, found [llength $reorder]"
  }
  foreach inst $reorder {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if { ![regexp {u_reorder_[abc]\M} [$inst getName]] } {
      fail "[$inst getName] is not a reorder macro"
    }
    if { $x0 < $spine_x0 || $x1 > $spine_x1 || $y0 < $die_center_y } {
      fail "[$inst getName] is not in the spine north of the die center"
    }
    set channel [pin_channel $inst]
    if { [lsearch {R0 MY} [$inst getOrient]] < 0 || $channel < 7.5 } {
      fail [format "%s is %s with %.2f um in front of its pins" [$inst getName] [$inst getOrient] $channel]
    } else {
      pass [format "%s %s at (%.2f, %.2f), %.2f um channel" [$inst getName] [$inst getOrient] $x0 $y0 $channel]
    }
  }

  # SENSOR
  set sensor [$block findInst u_sensor]
  if { $sensor == "NULL" } {
    fail "u_sensor not found"
    exit 1
  }
  lassign [box_um [$sensor getBBox]] x0 y0 x1 y1
  if { $x0 < $spine_x0 || $x1 > ($spine_x0 + $spine_x1) / 2 } {
    fail "sensor is not on the west side of the spine"
  }
  if { $y1 > $die_center_y + $tolerance || $y1 < $die_center_y - 12 } {
    fail "sensor top edge at $y1 is not just south of the die center"
  }
  if { $y1 < $west_channel_y0 - 8 || $y0 > $west_channel_y1 + 8 } {
    fail "sensor is not beside the channel between the west slices"
  }
  set keepout 4.0
  set crowding 0
  foreach inst [$block getInsts] {
    if { $inst == $sensor } {
      continue
    }
    lassign [box_um [$inst getBBox]] u0 v0 u1 v1
    if { $u0 < $x1 + $keepout && $x0 - $keepout < $u1 && $v0 < $y1 + $keepout && $y0 - $keepout < $v1 } {
      incr crowding
      if { $crowding <= 5 } {
        fail "[$inst getName] lies within $keepout um of the sensor"
      }
    }
  }
  if { $crowding == 0 } {
    pass [format "sensor at (%.2f, %.2f), nothing within %.1f um" $x0 $y0 $keepout]
  }
  # The sensor pins are reached end-on through a 0.24 um strip of M4, so M4
  # counts as blocked at 98% of the outline.
  set outline [expr { ($x1 - $x0) * ($y1 - $y0) }]
  foreach layer {M1 M2 M3 M4 M5} {
    set covered 0.0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] != $layer } {
        continue
      }
      lassign [box_um $box] u0 v0 u1 v1
      set width [expr { min($x1, $u1) - max($x0, $u0) }]
      set height [expr { min($y1, $v1) - max($y0, $v0) }]
      if { $width > 0 && $height > 0 } {
        set covered [expr { $covered + $width * $height }]
      }
    }
    if { $covered < 0.98 * $outline } {
      fail [format "routing blockage on %s covers %.1f%% of the sensor" $layer [expr { 100 * $covered / $outline }]]
    }
  }
}

# PINS
set pin_layers [dict get $limit pin_layers]
if { $level == "depth_slice" } {
  set sides {west *}
} else {
  set sides {north {clk rst_n rast_*} south {disp_* shd_*} \
    west {sensor_clk sensor_rst_n throttle_*} east {scan_en test_mode scan_in* scan_out*}}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[.*} $name {}]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { $side == "" && [string match $pattern $base] } {
        set side $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if { $side == "" || [llength $bpins] == 0 } {
    incr misplaced
    if { $misplaced <= 10 } {
      fail "port $name has no side or no pin"
    }
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set on_edge [dict get [dict create \
        north [expr { abs($y1 - $die_y1) < $tolerance }] \
        south [expr { abs($y0 - $die_y0) < $tolerance }] \
        west [expr { abs($x0 - $die_x0) < $tolerance }] \
        east [expr { abs($x1 - $die_x1) < $tolerance }]] $side]
      set in_span 1
      if { $level == "depth_arbiter" } {
        if { $side == "north" || $side == "south" } {
          set in_span [expr { $x0 >= $spine_x0 && $x1 <= $spine_x1 }]
        } elseif { $side == "west" } {
          set in_span [expr { $y0 >= $west_channel_y0 && $y1 <= $west_channel_y1 }]
        } else {
          set in_span [expr { $y0 >= $east_channel_y0 && $y1 <= $east_channel_y1 }]
        }
      }
      if { !$on_edge || !$in_span || [lsearch $pin_layers $layer] < 0 } {
        incr misplaced
        if { $misplaced <= 10 } {
          fail [format "port %s at (%.2f, %.2f) on %s is not on its %s span" $name $x0 $y0 $layer $side]
        }
      }
    }
  }
}
if { $misplaced == 0 } {
  pass "[llength [$block getBTerms]] ports on their edges"
} else {
  fail "$misplaced ports off their edges"
}

# SUPPLIES
set supply_layers [dict get $limit power_layers]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] == "DRCFILL" } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { [lsearch $supply_layers $layer] < 0 } {
        fail "[$net getName] has a wire on $layer"
        break
      }
    }
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      incr unconnected
      if { $unconnected <= 5 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } message] } {
    fail "power grid of [$net getName]: $message"
  } else {
    pass "power grid of [$net getName] connected"
  }
}
if { $level == "depth_arbiter" } {
  set sensor_net [$block findNet VDD_SENSOR]
  if { $sensor_net == "NULL" } {
    fail "no VDD_SENSOR net"
  } else {
    foreach iterm [$sensor_net getITerms] {
      if { [$iterm getInst] != $sensor } {
        fail "VDD_SENSOR reaches [[$iterm getInst] getName]"
        break
      }
    }
    if { [[$sensor findITerm VDD_SENSOR] getNet] != $sensor_net } {
      fail "sensor pin VDD_SENSOR is not on VDD_SENSOR"
    }
  }
}

# SCAN CHAINS
proc clock_port_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan inputs and scan outputs reached from a net through buffers.
proc scan_loads { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend queue [output_net $inst]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend found [list macro "[$inst getName]/$pin"]
      }
    }
  }
  return $found
}

# Drivers of a net seen back through buffers.
proc source_of { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

set skip_patterns [expr { [info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {} }]
proc skipped { name } {
  foreach pattern $::skip_patterns {
    if { [regexp -- $pattern $name] } {
      return 1
    }
  }
  return 0
}

set scan_flops [find_insts SDFH*]
set on_chain [dict create]
foreach inst [find_insts DFFHQN*] {
  if { ![skipped [$inst getName]] } {
    fail "flop [$inst getName] was not made a scan flop"
  }
}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock first last
  set lengths {}
  for { set chain $first } { $chain <= $last } { incr chain } {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $in_bterm == "NULL" } {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set net [$in_bterm getNet]
    set length 0
    set ended 0
    while { !$ended } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        fail "chain $chain: [llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind item
      if { $kind == "port" } {
        if { $item != "scan_out\[$chain\]" } {
          fail "chain $chain ends on $item"
        }
        set ended 1
        continue
      }
      if { $kind != "flop" || [dict exists $on_chain $item] } {
        fail "chain $chain runs into $kind $item"
        break
      }
      dict set on_chain $item $chain
      incr length
      set name [$item getName]
      if { [clock_port_of [$item findITerm CLK]] != $clock } {
        fail "chain $chain ($clock) holds $name of another clock"
      }
      if { [skipped $name] } {
        fail "chain $chain holds synchronizer flop $name"
      }
      lassign [source_of [[$item findITerm D] getNet]] kind driver
      if { $kind == "inst" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]] } {
        set driver_clock [clock_port_of [$driver findITerm CLK]]
        if { $driver_clock != $clock } {
          fail "chain $chain holds $name, which samples $driver_clock flop [$driver getName]"
        }
      }
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    if { $ended } {
      pass "chain $chain ($clock): $length flops"
    }
  }
  if { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
    fail "chains of $clock are unbalanced: $lengths"
  }
}
foreach inst $scan_flops {
  if { ![dict exists $on_chain $inst] } {
    fail "scan flop [$inst getName] is on no chain"
    break
  }
}
if { $level == "depth_arbiter" } {
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set slice_pin "u_slice[expr { $chain / 4 }]/scan_in\[[expr { $chain % 4 }]\]"
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if { $loads != [list [list macro $slice_pin]] } {
      fail "scan_in\[$chain\] does not reach $slice_pin alone"
    }
  }
}

puts "$failures failures"
if { $failures > 0 } {
  exit 1
}
