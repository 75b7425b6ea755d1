# CLOCK BRANCH BUFFERS OUT OF MACRO CHANNELS
# Sourced by grt_pre_top.tcl before the global route. The tree builder puts
# a branch buffer at the centre of its loads, which for the spine is the
# 8 um channel between the reorder macros b and c. There the M1 rails are
# short and fed through few M5 straps, and in runs/R15 sign-off's static IR
# read its worst drop there: 14.5 mV on VDD (2.07%) and 15.3 mV on VSS
# (2.19%) at clkbuf_1_1_0_clkroot_clk_gates_net, a BUFx24 of 71.7 uW beside
# eight other clock buffers of 13 to 40 uW. The same analysis on R15's
# final database with only that buffer moved 7 um north, past the macros'
# ends, read 1.37% and 1.15% (build/probe10, ir_V1).
#
# clear_clock_channels moves every branch buffer (a clock buffer whose loads
# are all buffers) that stands in a channel narrower than channel_width um
# between two macros to the nearer end of the channel, channel_clearance um
# beyond it, and legalizes. Leaf buffers stay beside their registers. The
# limits are global, since the flow sources this file inside a procedure.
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
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
    incr loads
  }
  return [expr { $loads > 0 }]
}

proc clear_clock_channels { block } {
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr { int($::channel_clearance * $dbu) }]
  set channels [macro_channels $block $::channel_width]
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || ![branch_buffer $inst] } {
      continue
    }
    set box [$inst getBBox]
    set x0_old [$box xMin]
    set y0_old [$box yMin]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
        continue
      }
      if { $y1 - $y < $y - $y0 } {
        set new_y [expr { $y1 + $clearance }]
      } else {
        set new_y [expr { $y0 - $clearance - [$box getDY] }]
      }
      $inst setLocation $x0_old $new_y
      puts [format "Clock channels: %s moved from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
        [expr { $x0_old / double($dbu) }] [expr { $y0_old / double($dbu) }] \
        [expr { $x0_old / double($dbu) }] [expr { $new_y / double($dbu) }]]
      incr moved
      break
    }
  }
  puts "Clock channels: [llength $channels] channels under $::channel_width um, $moved branch buffers moved"
  if { $moved > 0 } {
    detailed_placement
  }
  return $moved
}
