# CLOCK BRANCH BUFFERS OUT OF MACRO CHANNELS
# Sourced by grt_pre_top.tcl before the global route. The tree builder puts
# a branch buffer at the centre of its loads, which for the spine is the
# 8 um channel between the reorder macros b and c, and puts its dummy loads
# (clkload*, inverters, clock inverters and buffers whose output drives no
# net) beside it. There the M1 rails are short and fed through few M5
# straps, and a clock buffer of the gates' tree's first level there, with
# its dummy load, is the top's worst static IR drop (runs/R31_top_route.rst).
#
# clear_clock_channels moves every branch buffer (a clock buffer whose loads
# are all buffers, dummy loads aside) that stands in a channel narrower than
# channel_width um between two macros to the nearer end of the channel,
# channel_clearance um beyond it, with the dummy loads of its net that stand
# in the same channel, and legalizes. Leaf buffers stay beside their
# registers. The limits are global, since the flow sources this file inside
# a procedure.
set ::channel_width 10.0
set ::channel_clearance 1.0

proc macro_channels { block width } {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  foreach left $boxes {
    foreach right $boxes {
      lassign $left lx0 ly0 lx1 ly1
      lassign $right rx0 ry0 rx1 ry1
      set gap [expr { $rx0 - $lx1 }]
      set y0 [expr { max($ly0, $ry0) }]
      set y1 [expr { min($ly1, $ry1) }]
      if { $gap > 0 && $gap < $width * $dbu && $y1 > $y0 } {
        lappend channels [list $lx1 $y0 $rx0 $y1]
      }
    }
  }
  return $channels
}

# A dummy load of the tree: a buffer or inverter (INV*, or the clock
# inverters CKINV*) whose output drives no net.
proc dummy_load { inst } {
  set master [[$inst getMaster] getName]
  if { ![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc branch_buffer { inst } {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return 0
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  set net [$output getNet]
  if { [$net getSigType] != "CLOCK" } {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [dummy_load $load] } {
      continue
    }
    if { ![string match BUF* [[$load getMaster] getName]] } {
      return 0
    }
    incr loads
  }
  return [expr { $loads > 0 }]
}

proc inside { inst channel } {
  lassign $channel x0 y0 x1 y1
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

proc move_clock_cell { inst new_y dbu } {
  set box [$inst getBBox]
  set x0_old [$box xMin]
  set y0_old [$box yMin]
  $inst setLocation $x0_old $new_y
  puts [format "Clock channels: %s moved from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [expr { $x0_old / double($dbu) }] [expr { $y0_old / double($dbu) }] \
    [expr { $x0_old / double($dbu) }] [expr { $new_y / double($dbu) }]]
}

proc clear_clock_channels { block } {
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr { int($::channel_clearance * $dbu) }]
  set channels [macro_channels $block $::channel_width]
  set moved 0
  set dummies 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || ![branch_buffer $inst] } {
      continue
    }
    set box [$inst getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach channel $channels {
      if { ![inside $inst $channel] } {
        continue
      }
      lassign $channel x0 y0 x1 y1
      if { $y1 - $y < $y - $y0 } {
        set new_y [expr { $y1 + $clearance }]
      } else {
        set new_y [expr { $y0 - $clearance - [$box getDY] }]
      }
      move_clock_cell $inst $new_y $dbu
      incr moved
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if { [$iterm isOutputSignal] || ![dummy_load $load] || [$load isFixed] || ![inside $load $channel] } {
          continue
        }
        if { $new_y > $y } {
          move_clock_cell $load $new_y $dbu
        } else {
          move_clock_cell $load [expr { $y0 - $clearance - [[$load getBBox] getDY] }] $dbu
        }
        incr dummies
      }
      break
    }
  }
  puts "Clock channels: [llength $channels] channels under $::channel_width um, $moved branch buffers and $dummies dummy loads moved"
  # Clock cells that stay in a channel: leaf buffers, gates and dummy loads
  # of other nets.
  foreach inst [$block getInsts] {
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        set clock 1
      }
    }
    set master [[$inst getMaster] getName]
    if { !$clock || !([string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]) } {
      continue
    }
    foreach channel $channels {
      if { [inside $inst $channel] } {
        set box [$inst getBBox]
        puts [format "Clock channels: %s (%s) stays at (%.2f, %.2f)" [$inst getName] $master \
          [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
        break
      }
    }
  }
  if { $moved > 0 } {
    detailed_placement
  }
  return $moved
}
