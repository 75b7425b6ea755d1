set check_label "outline check"
source [file join [file dirname [info script]] check_case.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
read_check_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set tolerance 0.001
puts "Checking the outline of $level from $::env(CHECK_ODB)"
apply_check_case

proc um { value } {
  return [expr { $value / double($::dbu) }]
}
proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box { measured planned } {
  foreach a $measured b $planned {
    if { abs($a - $b) > $::tolerance } {
      return 0
    }
  }
  return 1
}

# The slice outline as the slice's flow configuration fixes it.
proc config_area { name } {
  set path $::root/flow/depth_slice/config.mk
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp -line "^export $name\\s*=\\s*(.+)$" $text -> value] || [llength $value] != 4 } {
    fail "no $name in $path"
    finish
  }
  return $value
}
set slice_die [config_area DIE_AREA]
set slice_core [config_area CORE_AREA]
lassign $slice_die x0 y0 x1 y1
set slice_width [expr { $x1 - $x0 }]
set slice_height [expr { $y1 - $y0 }]

if { $level == "depth_slice" } {
  # OUTLINE
  set die [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  if { [same_box $die $slice_die] } {
    pass "die $die as configured"
  } else {
    fail "die $die, configured $slice_die"
  }
  if { [same_box $core $slice_core] } {
    pass "core $core as configured"
  } else {
    fail "core $core, configured $slice_core"
  }
  # 4:3, taller than wide
  lassign $die x0 y0 x1 y1
  set aspect [expr { ($y1 - $y0) / ($x1 - $x0) }]
  if { $aspect < 1.30 || $aspect > 1.37 } {
    fail [format "height / width %.3f, expected about 4:3" $aspect]
  } else {
    pass [format "height / width %.3f" $aspect]
  }

  # UTILIZATION
  # Standard cells with a signal pin and macros over the core. Tap, filler
  # and decap cells are left out.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
  lassign $core x0 y0 x1 y1
  set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  puts [format "Cells %d, %.1f um2, macros %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
  puts [format "Utilization %.1f%%, cell density outside macros %.1f%%" \
    [expr { 100 * ($cell_area + $macro_area) / $core_area }] \
    [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
  finish
}

if { $level != "depth_arbiter" } {
  fail "$level is neither depth_slice nor depth_arbiter"
  finish
}

# SLICE ABSTRACT
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "depth_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  fail "[llength $slices] depth_slice instances, expected 4"
  finish
}
set master [[lindex $slices 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if { abs($width - $slice_width) > $tolerance || abs($height - $slice_height) > $tolerance } {
  fail [format "the top's depth_slice is %.3f x %.3f um, the slice %.3f x %.3f um" $width $height $slice_width $slice_height]
} else {
  pass [format "the top's depth_slice is %.3f x %.3f um, as the slice" $width $height]
}

# CHANNELS
# Two slices that overlap in x face each other across a plain channel, at
# most 12 um. Two that overlap in y face each other across the spine when
# the die center lies between them, and across a plain channel otherwise.
set limit 12.0
set die_center_x [expr { ([lindex [box_um [$block getDieArea]] 0] + [lindex [box_um [$block getDieArea]] 2]) / 2 }]
set channels 0
foreach one $slices {
  foreach other $slices {
    if { [string compare [$one getName] [$other getName]] >= 0 } {
      continue
    }
    lassign [box_um [$one getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$other getBBox]] bx0 by0 bx1 by1
    set overlap_x [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    set overlap_y [expr { min($ay1, $by1) - max($ay0, $by0) }]
    set pair "[$one getName] and [$other getName]"
    if { $overlap_x > 0 && $overlap_y > 0 } {
      fail "$pair overlap"
    } elseif { $overlap_x > 0 } {
      set gap [expr { max($by0 - $ay1, $ay0 - $by1) }]
      incr channels
      if { $gap > $limit } {
        fail [format "channel between %s is %.2f um, above %.0f um" $pair $gap $limit]
      } else {
        pass [format "channel between %s %.2f um" $pair $gap]
      }
    } elseif { $overlap_y > 0 } {
      set gap [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
      if { $die_center_x > min($ax1, $bx1) && $die_center_x < max($ax0, $bx0) } {
        puts [format "Spine between %s %.2f um" $pair $gap]
      } else {
        incr channels
        if { $gap > $limit } {
          fail [format "channel between %s is %.2f um, above %.0f um" $pair $gap $limit]
        } else {
          pass [format "channel between %s %.2f um" $pair $gap]
        }
      }
    }
  }
}
if { $channels == 0 } {
  fail "no two slices face each other across a plain channel"
}
finish
