source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set ::cts_dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# Times are taken midway between early and late, in seconds, at the slow and
# fast corners.
proc clock_arrival_at { pin_name } {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times clk]
}

proc register_mean { } {
  lassign [::clock_arrival::measure clk] name pins means
  return $means
}

# Buffers of the register tree, with the arrival at their outputs. The walk
# stops at clock gates, so a macro never hangs behind one.
proc tree_taps { block } {
  sta::worst_slack_cmd max
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] || [string match clkadv_* [$inst getName]] } {
          continue
        }
        if { [string match clkroot_clk_slices* [$inst getName]] || [string match clkdelay_slices_* [$inst getName]] } {
          continue
        }
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        if { $output_net == "NULL" } {
          continue
        }
        set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
        if { [dict exists $times clk] } {
          lappend taps [list $output_net [dict get $times clk] [$inst getLocation]]
        }
        lappend next $output_net
      }
    }
    set nets $next
  }
  return $taps
}

# DELAY BUFFERS
# A delay buffer goes ahead of the given input pins, which share a net.
proc insert_delay { block iterms name } {
  set upstream [[lindex $iterms 0] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $delay setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $delayed
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  estimate_parasitics -placement
}

# FREE REGISTERS
# With -clk_nets the tree builder does not balance the gated branches against
# the free registers. The free registers' root buffer gets delay buffers ahead
# of it until their mean arrival at the slow corner is within 10 ps of that
# of the gated registers, less FREE_TREE_LEAD_PS: the lead that the free
# registers are given over the gated ones at this step, because routing
# slows their wider tree more than the estimate does (runs/R9).
proc sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          dict set sinks [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]] 1
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc group_means { free } {
  set sums {free 0 gated 0}
  set counts {free 0 gated 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set group [expr { [dict exists $free [string map {\\ ""} [sta::get_full_name $pin]]] ? "free" : "gated" }]
    dict incr counts $group
    dict set sums $group [expr { [dict get $sums $group] + [dict get $corners slow] }]
  }
  return [list [expr { [dict get $sums free] / max(1, [dict get $counts free]) }] \
    [expr { [dict get $sums gated] / max(1, [dict get $counts gated]) }]]
}

# LEVEL STEP
# A level's own step on the built tree, ahead of the balancing below
# (CTS_TREE_TCL; the top splits long leaf nets there).
if { [info exists ::env(CTS_TREE_TCL)] && $::env(CTS_TREE_TCL) != "" } {
  source $::env(CTS_TREE_TCL)
}

set free_root [$block findInst clkroot_clk_registers]
set gates_root [$block findInst clkroot_clk_gates]
set free_lead 0.0
if { [info exists ::env(FREE_TREE_LEAD_PS)] && $::env(FREE_TREE_LEAD_PS) != "" } {
  set free_lead [expr { $::env(FREE_TREE_LEAD_PS) * 1e-12 }]
}
if { $free_root != "NULL" && $gates_root != "NULL" } {
  set free [sinks_below [[$free_root findITerm Y] getNet]]
  for { set count 0 } { $count < 8 } { incr count } {
    lassign [group_means $free] free_mean gated_mean
    puts [format "Free registers %.1f ps, gated registers %.1f ps" [expr { $free_mean * 1e12 }] [expr { $gated_mean * 1e12 }]]
    if { $gated_mean - $free_mean - $free_lead < 10e-12 } {
      break
    }
    insert_delay $block [list [$free_root findITerm A]] clkdelay_free_$count
  }
}

# GATED GROUPS
# A gate with few registers has a shallower tree than one with hundreds, so
# its registers come early: 48 of them were 55 ps ahead of the mean in the
# first routed slice, beyond the port register window of 45 ps. Each gate
# whose registers' mean arrival is over 15 ps ahead of the mean of all
# registers at the slow corner gets delay buffers ahead of its clock pin, one
# for each 20 ps, in two rounds.
proc group_arrivals { } {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [string map {\\ ""} [sta::get_full_name $pin]] [dict get $corners slow]
  }
  return $arrivals
}

proc delay_gates { block round } {
  set arrivals [group_arrivals]
  set total 0.0
  dict for {pin time} $arrivals {
    set total [expr { $total + $time }]
  }
  set mean [expr { $total / max(1, [dict size $arrivals]) }]
  set delayed 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set sum 0.0
    set count 0
    dict for {sink one} [sinks_below [[$inst findITerm GCLK] getNet]] {
      if { [dict exists $arrivals $sink] } {
        set sum [expr { $sum + [dict get $arrivals $sink] }]
        incr count
      }
    }
    if { $count == 0 } {
      continue
    }
    set lead [expr { $mean - $sum / $count }]
    if { $lead < 15e-12 } {
      continue
    }
    set buffers [expr { max(1, int(round($lead / 20e-12))) }]
    for { set index 0 } { $index < $buffers } { incr index } {
      set clock_pin [$inst findITerm CLK]
      set upstream [$clock_pin getNet]
      set name clkdelay_[string map {. _ / _ [ _ ] _ \\ _} [$inst getName]]_${round}_$index
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
    }
    incr delayed
  }
  estimate_parasitics -placement
  puts [format "Gated groups delayed in round %d: %d (mean %.1f ps)" $round $delayed [expr { $mean * 1e12 }]]
}

delay_gates $block 0
delay_gates $block 1

# MACRO CLOCK PINS
# Each macro gets one buffer of its own, driven from the tree buffer whose
# output arrives closest to, and no later than, the macro's target at the
# slow corner. SRAMs are clocked ahead of the registers by the advance that
# meets their hold at the fast corner. A slice is clocked ahead by its own
# insertion delay, so that its registers line up with the top's.
set advance(fakeregfile) [expr { $::env(SRAM_CLOCK_ADVANCE_PS) * 1e-12 }]
if { [info exists ::env(SLICE_CLOCK_LATENCY_PS)] && $::env(SLICE_CLOCK_LATENCY_PS) != "" } {
  set advance(depth_slice) [expr { $::env(SLICE_CLOCK_LATENCY_PS) * 1e-12 }]
}
set ::buffer_delay 20e-12

proc earliest_tap { taps } {
  set best ""
  set earliest 1
  foreach tap $taps {
    if { [dict get [lindex $tap 1] slow] < $earliest } {
      set earliest [dict get [lindex $tap 1] slow]
      set best [lindex $tap 0]
    }
  }
  return $best
}

# The tap whose arrival is at most the target and nearest to it, with 0.5 ps
# charged for each um from the macro pin; the earliest tap if none is early
# enough.
proc choose_tap { taps target x y } {
  set best ""
  set best_score 1e9
  foreach tap $taps {
    lassign $tap net times location
    set late [expr { $target - [dict get $times slow] }]
    if { $late < 0 } {
      continue
    }
    set distance [expr { (abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($::cts_dbu) }]
    set score [expr { $late * 1e12 + 0.5 * $distance }]
    if { $score < $best_score } {
      set best_score $score
      set best $net
    }
  }
  if { $best == "" } {
    set best [earliest_tap $taps]
  }
  return $best
}

# A macro is first hung on the tap that meets its target with an allowance
# for its buffer, and moved to an earlier or later tap until its measured
# lead over the registers is within 30 ps above its advance at the slow
# corner, or it is on the earliest tap.
# The buffer stands where the core grid's VDD strap meets the rails next to
# the macro's clock pin: at the nearest via from M2 up to M5 in the pin's
# rows, clear of the macro and its 1 um row halo. In runs/R9 each slice
# SRAM's BUFx16f stood at the end of a row stub against its macro, about
# 4.6 um of M1 and M2 rail from the nearest such via (the strap beside the
# macro runs in the halo, over no rail), and drew 37 uW: 7.05 mV of static
# drop (1.01%) there, against at most 1.6 mV elsewhere. It drives one clock
# pin, so a BUFx6f serves.
proc supply_vias { block net_name y } {
  set halo [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { $via == "NULL" || [[$via getBottomLayer] getName] != "M2" } {
        continue
      }
      if { abs(([$sbox yMin] + [$sbox yMax]) / 2 - $y) > $halo } {
        continue
      }
      lappend centres [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
    }
  }
  return $centres
}

# In runs/R11 a buffer stood at a VDD via whose VSS rail reached no via
# nearby (0.54% of drop on VSS), so a VSS via must stand within 1 um too.
proc strap_beside { block macro x y width } {
  set box [$macro getBBox]
  set halo [expr { [$block getDbUnitsPerMicron] }]
  set ground [supply_vias $block VSS $y]
  set best ""
  set best_distance 1e12
  foreach centre [supply_vias $block VDD $y] {
    set left [expr { $centre - $width / 2 }]
    if { $left < [$box xMax] + $halo && $left + $width > [$box xMin] - $halo } {
      continue
    }
    set paired 0
    foreach other $ground {
      if { abs($other - $centre) <= $halo } {
        set paired 1
      }
    }
    if { !$paired } {
      continue
    }
    if { abs($left + $width / 2 - $x) < $best_distance } {
      set best_distance [expr { abs($left + $width / 2 - $x) }]
      set best $left
    }
  }
  return $best
}

proc hang_macro { block inst_name pin_names advance } {
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkadv_$inst_name]
  set buffer_x [strap_beside $block $inst $pin_x $pin_y [$master getWidth]]
  if { $buffer_x == "" } {
    set buffer_x $pin_x
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clkadv_${inst_name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output_net
  }
  # The buffer is legalized before its taps are tried: placed at the pin, it
  # was later moved to a free site, and in runs/R9 two SRAMs of the top then
  # lost 35 ps of their advance.
  detailed_placement
  estimate_parasitics -placement

  set means [register_mean]
  set taps [tree_taps $block]
  set earliest [earliest_tap $taps]
  set target [expr { [dict get $means slow] - $advance - $::buffer_delay }]
  set tried {}
  for { set attempt 0 } { $attempt < 6 } { incr attempt } {
    set tap [choose_tap $taps $target $pin_x $pin_y]
    if { [dict exists $tried $tap] } {
      break
    }
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set arrival [dict get [clock_arrival_at $inst_name/[lindex $pin_names 0]] slow]
    set lead [expr { [dict get $means slow] - $arrival }]
    dict set tried $tap $lead
    [$buffer findITerm A] disconnect
    if { $lead >= $advance && $lead <= $advance + 30e-12 } {
      break
    }
    set target [expr { $target + $lead - $advance - 15e-12 }]
  }

  # The tap with the least lead that still meets the advance, else the one
  # with the most lead.
  set best ""
  dict for {tap lead} $tried {
    if { $best == "" } {
      set best $tap
      set best_lead $lead
    } elseif { $best_lead < $advance ? $lead > $best_lead : ($lead >= $advance && $lead < $best_lead) } {
      set best $tap
      set best_lead $lead
    }
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "%s: on %s, %.1f ps ahead" $inst_name [$best getName] [expr { $best_lead * 1e12 }]]
}

set macro_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend macro_pins $inst_name $pin_name
}

# SLICES
# The slice clock pins hang on a root buffer of their own, which the port
# buffer drives beside the top's two roots. Hung on taps of the register
# tree, they stretched the trunk to all four slices and made the top's
# registers about 100 ps later. Whichever side is then later, the slices or
# the top's registers, the other side's root gets delay buffers ahead of it.
set slice_pins {}
dict for {inst_name pin_names} $macro_pins {
  if { [[[$block findInst $inst_name] getMaster] getName] == "depth_slice" } {
    lappend slice_pins [list $inst_name $pin_names]
  }
}
set trunk [$block findNet clkroot_clk_trunk]
if { [llength $slice_pins] && $trunk != "NULL" && $free_root != "NULL" && $gates_root != "NULL" } {
  set sum_x 0
  set sum_y 0
  foreach slice $slice_pins {
    lassign $slice inst_name pin_names
    set box [[[$block findInst $inst_name] findITerm [lindex $pin_names 0]] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set slice_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkroot_clk_slices]
  $slice_root setLocation [expr { $sum_x / [llength $slice_pins] }] [expr { $sum_y / [llength $slice_pins] }]
  $slice_root setPlacementStatus PLACED
  set slice_net [odb::dbNet_create $block clkroot_clk_slices_net]
  $slice_net setSigType CLOCK
  [$slice_root findITerm A] connect $trunk
  [$slice_root findITerm Y] connect $slice_net

  set slices {}
  foreach slice $slice_pins {
    lassign $slice inst_name pin_names
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkadv_$inst_name]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkadv_${inst_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $slice_net
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    lappend slices $inst_name/[lindex $pin_names 0]
  }
  estimate_parasitics -placement

  for { set count 0 } { $count < 16 } { incr count } {
    set slice_mean 0
    foreach pin $slices {
      set slice_mean [expr { $slice_mean + [dict get [clock_arrival_at $pin] slow] / [llength $slices] }]
    }
    set slice_mean [expr { $slice_mean + $advance(depth_slice) }]
    set top_mean [dict get [register_mean] slow]
    puts [format "Slice registers %.1f ps, top registers %.1f ps" [expr { $slice_mean * 1e12 }] [expr { $top_mean * 1e12 }]]
    if { $slice_mean - $top_mean > 10e-12 } {
      insert_delay $block [list [$free_root findITerm A]] clkdelay_top_free_$count
      insert_delay $block [list [$gates_root findITerm A]] clkdelay_top_gates_$count
    } elseif { $top_mean - $slice_mean > 10e-12 } {
      insert_delay $block [list [$slice_root findITerm A]] clkdelay_slices_$count
    } else {
      break
    }
  }
}

dict for {inst_name pin_names} $macro_pins {
  if { [string match fakeregfile* [[[$block findInst $inst_name] getMaster] getName]] } {
    hang_macro $block $inst_name $pin_names $advance(fakeregfile)
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN ENABLE PORT BUFFERS
# Repair at placement sees scan enable held by the function SDC, so its port
# still drives some scan enables directly. Two buffers at the pin take every
# load, so that the port meets no logic, and their delay lifts the hold of
# the scan enables near the port, which would otherwise take a hold buffer
# each.
proc buffer_port { block port_name masters } {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set index 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${port_name}_port_buffer_$index]
    set buffered [odb::dbNet_create $block ${port_name}_buffered_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $buffered
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
buffer_port $block scan_en {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
global_connect
detailed_placement

# TIMING REPAIR
# The SDC is read again so that port budgets count from the built tree. Scan
# enable and test mode are left free in the flow, so that hold is repaired on
# shift paths too; sign-off's modes hold test mode by case analysis. Scan
# enable takes the tester's minimum delay of shift, and no maximum, since its
# 4 ns budget holds in shift alone.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
estimate_parasitics -placement
# Repair before the tree holds scan enable and test mode constant, and so
# leaves their nets unbuffered. With REPAIR_DESIGN_AFTER_TREE the nets are
# buffered here, once they are free. Without it they wait for repair at
# global route.
if { [info exists ::env(REPAIR_DESIGN_AFTER_TREE)] && $::env(REPAIR_DESIGN_AFTER_TREE) } {
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
set means [register_mean]
puts [format "Register mean arrival: %.1f ps slow, %.1f ps fast" \
  [expr { [dict get $means slow] * 1e12 }] [expr { [dict get $means fast] * 1e12 }]]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set times [clock_arrival_at $inst_name/$pin_name]
  puts [format "Macro clock %s/%s: %.1f ps slow, %.1f ps fast, ahead by %.1f and %.1f ps" \
    $inst_name $pin_name [expr { [dict get $times slow] * 1e12 }] [expr { [dict get $times fast] * 1e12 }] \
    [expr { ([dict get $means slow] - [dict get $times slow]) * 1e12 }] \
    [expr { ([dict get $means fast] - [dict get $times fast]) * 1e12 }]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
