# LATE GATE GROUPS
# Sourced by the top's timing repair after the tree (cts_pre_top.tcl), once
# cts_post.tcl has balanced the slices and the top's registers and hung the
# SRAMs, and before any repair.
#
# The gates at the far end of a long branch of the gates' tree come late. In
# runs/R11 the leaf buffers at the spine's north end hung on a branch buffer
# that drove 39 loads over 189 um (half perimeter), and the rasterizer
# input's skid and beat gates and the reorder buffer's allocation gate were
# 28 to 41 ps after the register mean at FF. The skid registers capture the
# rasterizer port, whose minimum input delay of 0 ps counts from a register
# at the mean, so hold repair padded every rasterizer data bit with about six
# buffers: 3,600 cells in the north band, which then overflowed at global
# route.
#
# Each gate whose registers' mean arrival at the slow corner is more than
# late_limit after its target is taken off its net. The target is the
# register mean, or port_lead ahead of it for a gate whose registers capture
# a data input port (PORT_GATE_LEAD_PS), so that those registers are clocked
# no later than the port reference at FF. A port gate is also taken off its
# net when its registers are more than port_limit from its target on either
# side, since its registers count in the port register window of 45 ps: in
# runs/R24 the rasterizer skid gate, left on a leaf of the gates' tree, was
# 51 ps before the port register mean at the end of the tree step (48.2 ps
# once routed, against 45.45). The moved gates are split in
# clusters of at most 20 gates within 30 um (half perimeter), each with its
# own buffer at its centre, hung on the tree tap that brings the cluster's
# registers nearest to their target, no more than window ps late where a tap
# allows; if that leaves them over window + 10 ps ahead (port_limit for a
# port cluster), delay buffers (BUFx4, 20 to 30 ps each) go ahead of the
# cluster's buffer, each only where it brings the cluster nearer its target.
#
# The clusters hang on the gates' tree above its leaves. In runs/R28 the
# passes hung 20 of 35 clusters on leaves of the gates' tree, 5 on its
# first-level buffer and 10 on the register tree, where the placement
# estimates showed the arrival nearest the target. From the tree stage to
# the route, against the clock's register mean at SS, the port clusters on
# the register tree came 16 to 21 ps earlier, those on leaves of the gates'
# tree 19 to 25 ps later, and those on its first-level buffer 3.5 to 7.1 ps
# later; the top's worst setup (-52.3 ps) and hold at FF (-15.7 ps) ran
# between clusters of the two trees.
#
# No cluster hangs on a delay buffer's net. In runs/R24 eight clusters hung
# on the net of a cluster's delay buffer, a BUFx4, which then drove nine
# loads: the registers behind that buffer came 31 to 33 ps after the port
# register mean at the end of the tree step (the first cluster there had
# been hung 35.6 ps ahead of the register mean), and the beat registers 40
# ps after it once routed.
#
# Gates behind delay buffers of the gated groups' balancing are moved too: in
# runs/R12 the rasterizer beat gate, left in place behind its delay buffer,
# launched the beat release at 578 ps while the clone that captures it had
# moved to a cluster at 404 ps (-104 ps at global route). Delay buffers and
# leaf buffers left without a load are removed, up the tree.
#
# The gates and the clusters are judged again once every cluster hangs, up
# to three passes in all: a cluster off its target (port_limit either side
# for a port cluster, late_limit late for another) is hung again, and a gate
# off its target that is in no cluster is moved into a new one. In runs/R26
# they were judged once, each cluster as it was hung. Every cluster hung
# later on the same tap loaded it: eight clusters hung on one first-level
# buffer of the register tree, and the first port cluster there, timed at
# 28.4 ps before the register mean, stood 2 to 8 ps after it at the end of
# the tree stage. The beat gate's clones and the skid gate left on two
# leaves of the gates' tree, judged before any gate moved, came 32 to 40 ps
# before the mean at the end of the tree stage and 40 to 49 ps before it
# once routed: four port registers over the window and the top's worst
# setup endpoints. No cluster hangs on another cluster's net either: in
# runs/R26 two clusters of other gates hung on the net of a port cluster
# after that cluster had been timed.
set late_limit 15e-12
set port_limit 10e-12
set window 5e-12
set port_lead 0.0
if { [info exists ::env(PORT_GATE_LEAD_PS)] && $::env(PORT_GATE_LEAD_PS) != "" } {
  set port_lead [expr { $::env(PORT_GATE_LEAD_PS) * 1e-12 }]
}

# Registers, by master name: the kit's flops and latches.
proc is_register_master { name } {
  foreach pattern {DFF* SDF* DHL* DLL* ASYNC_DFF*} {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Registers whose data pin is reached from a data input port through logic
# alone, searched forward from every input port but the clocks, resets, scan
# and test controls and scan inputs.
proc port_registers { block } {
  set skip_ports {clk sensor_clk rst_n sensor_rst_n scan_en test_mode}
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getIoType] != "INPUT" || $name in $skip_ports || [string match scan_in* $name] } {
      continue
    }
    if { [$bterm getNet] != "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] || [string match ICG* [$master getName]] } {
          continue
        }
        if { [is_register_master [$master getName]] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            dict set found [string map {\\ ""} [$inst getName]] 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Register clock pins below a gate, by full name.
proc gate_sinks { inst } {
  set pins {}
  foreach {name one} [sinks_below [[$inst findITerm GCLK] getNet]] {
    lappend pins $name
  }
  return $pins
}

# Mean arrival of the given register clock pins at the slow and fast corners.
proc pins_mean { pins } {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set times [clock_arrival_at $pin]
    set slow [expr { $slow + [dict get $times slow] }]
    set fast [expr { $fast + [dict get $times fast] }]
  }
  set count [expr { max(1, [llength $pins]) }]
  return [list [expr { $slow / $count }] [expr { $fast / $count }]]
}

proc gate_location_sinks { gates } {
  set sinks {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    lappend sinks [list $x $y $gate]
  }
  return $sinks
}

# One cluster: its buffer at the gates' centre, and the gates moved onto its
# net. The cluster is recorded with its register pins and lead, and hung.
proc hang_cluster { block name gates pins lead kind } {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr { $x / [llength $gates] }]
  set y [expr { $y / [llength $gates] }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  # The delay below the buffer's input, from the gates' present clock nets.
  set before [lindex [pins_mean $pins] 0]
  set driven 0.0
  foreach gate $gates {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    set driven [expr { $driven + [dict get [clock_arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow] }]
  }
  set below [expr { $before - $driven / [llength $gates] + $::buffer_delay }]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  dict set ::gate_clusters $name [list $pins $lead [llength $gates] $kind]
  hang_buffer $block $name $buffer $pins $lead $below
}

# A cluster's buffer, hung on the tap that brings its registers' mean to at
# most lead ahead of the register mean at the slow corner and nearest to it;
# below is the delay from the buffer's input to its registers.
proc hang_buffer { block name buffer pins lead below } {
  lassign [$buffer getLocation] x y
  set mean [dict get [register_mean] slow]
  set target_mean [expr { $mean - $lead }]

  # Taps: the gates' tree above its leaves, where the estimates followed
  # the route best in runs/R28; any other tree buffer only where the gates'
  # tree has none.
  set taps {}
  set others {}
  foreach tap [tree_taps $block] {
    set tap_net [[lindex $tap 0] getName]
    set tap_driver [[[[lindex $tap 0] getFirstOutput] getInst] getName]
    if { [string match clkdelay_* $tap_driver] || [string match clkearly_* $tap_driver] } {
      continue
    }
    if { [string match *clkroot_clk_gates_net* $tap_net] && ![string match *leaf* $tap_net] } {
      lappend taps $tap
    } else {
      lappend others $tap
    }
  }
  if { ![llength $taps] } {
    set taps $others
  }
  set target [expr { $target_mean - $below }]
  set tried {}
  for { set attempt 0 } { $attempt < 6 } { incr attempt } {
    set tap [choose_tap $taps $target $x $y]
    if { [dict exists $tried $tap] } {
      break
    }
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set ahead [expr { $target_mean - [lindex [pins_mean $pins] 0] }]
    dict set tried $tap $ahead
    [$buffer findITerm A] disconnect
    if { $ahead >= -$::gate_window && $ahead <= $::gate_window } {
      break
    }
    set target [expr { $target + $ahead }]
  }
  # The tap nearest to the target, but one that leaves the cluster later
  # than the window only where no tap is earlier.
  set best ""
  dict for {tap ahead} $tried {
    if { $best == "" } {
      set best $tap
      set best_ahead $ahead
    } elseif { $best_ahead < -$::gate_window ? $ahead > $best_ahead : ($ahead >= -$::gate_window && abs($ahead) < abs($best_ahead)) } {
      set best $tap
      set best_ahead $ahead
    }
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  # Delay buffers of about 20 ps each while the cluster stands ahead by more
  # than window + 10 ps, or by more than port_limit for a port cluster, each
  # kept only where it brings the cluster nearer its target: in a test on
  # runs/R26's tree one such buffer took a port cluster from 12.6 ps ahead
  # of its target to 17.4 ps after it.
  set threshold [expr { $::gate_window + 10e-12 }]
  if { [lindex [dict get $::gate_clusters $name] 3] == "port" } {
    set threshold $::port_limit
  }
  set delays 0
  while { $best_ahead > $threshold && $delays < 8 } {
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    insert_delay $block [list $input] clkdelay_${name}_$delays
    set ahead [expr { $target_mean - [lindex [pins_mean $pins] 0] }]
    if { abs($ahead) >= abs($best_ahead) } {
      # The buffer took the cluster further from its target: it goes.
      set delay [$block findInst clkdelay_${name}_$delays]
      set delayed [$input getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      $input connect $upstream
      estimate_parasitics -placement
      break
    }
    set best_ahead $ahead
    incr delays
  }
  lassign [pins_mean $pins] slow fast
  set means [register_mean]
  puts [format "%s: %d gates on %s with %d delay buffers, %.1f ps slow and %.1f ps fast after the register mean (target %.1f)" \
    $name [lindex [dict get $::gate_clusters $name] 2] [$best getName] $delays [expr { ($slow - [dict get $means slow]) * 1e12 }] \
    [expr { ($fast - [dict get $means fast]) * 1e12 }] [expr { -$lead * 1e12 }]]
}

# A cluster hung again: its delay buffers go, and its buffer is hung anew
# from the delay measured below its input.
proc rehang_cluster { block name } {
  lassign [dict get $::gate_clusters $name] pins lead
  set buffer [$block findInst $name]
  set below [expr { [lindex [pins_mean $pins] 0] - [dict get [clock_arrival_at $name/A] slow] }]
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [llength [$net getITerms]] > 1 || ![string match clkdelay_${name}_* [[$driver getInst] getName]] } {
      break
    }
    set delay [$driver getInst]
    set upstream [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    set net $upstream
  }
  hang_buffer $block $name $buffer $pins $lead $below
}

# The clusters whose registers stand off their target, with their offsets:
# port clusters more than port_limit from it on either side, others more
# than late_limit late. A cluster that a new hanging brought no nearer is
# settled and left as it is.
proc clusters_off { } {
  set means [register_mean]
  set off {}
  dict for {name hung} $::gate_clusters {
    if { [dict exists $::settled $name] } {
      continue
    }
    lassign $hung pins lead count kind
    set offset [expr { [lindex [pins_mean $pins] 0] - ([dict get $means slow] - $lead) }]
    if { $kind == "port" ? abs($offset) > $::port_limit : $offset > $::late_limit } {
      dict set off $name $offset
    }
  }
  return $off
}

proc cluster_offset { name } {
  lassign [dict get $::gate_clusters $name] pins lead
  return [expr { [lindex [pins_mean $pins] 0] - ([dict get [register_mean] slow] - $lead) }]
}

set ::gate_window $window
set ::late_limit $late_limit
set ::port_limit $port_limit
set ::port_lead $port_lead
set ports [port_registers $block]
puts "Registers that capture a data input port: [dict size $ports]"

# The gates to move: those late against their target, and the port gates
# more than port_limit from theirs on either side.
proc judge_gates { block ports } {
  set means [register_mean]
  set late {port {} other {}}
  set late_pins {port {} other {}}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match clkearly_* [[[$inst findITerm CLK] getNet] getName]] } {
      continue
    }
    set pins [gate_sinks $inst]
    if { ![llength $pins] } {
      continue
    }
    set kind other
    foreach pin $pins {
      if { [dict exists $ports [file dirname $pin]] } {
        set kind port
        break
      }
    }
    set lead [expr { $kind == "port" ? $::port_lead : 0.0 }]
    set slow [lindex [pins_mean $pins] 0]
    set offset [expr { $slow - ([dict get $means slow] - $lead) }]
    if { $offset > $::late_limit || ($kind == "port" && abs($offset) > $::port_limit) } {
      dict lappend late $kind $inst
      dict set late_pins $kind [$inst getName] $pins
    }
  }
  return [list $late $late_pins]
}

# A leaf, delay or cluster buffer left without loads goes, and the buffer
# above it when that one is left without loads in turn.
proc remove_empty { block emptied } {
  set removed 0
  set emptied [lsort -unique $emptied]
  while { [llength $emptied] } {
    set net_name [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && $driver != "" && [regexp {^clk(buf|delay|early)_} [$driver getName]] } {
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if { $upstream != "NULL" } {
        lappend emptied [$upstream getName]
      }
    }
  }
  return $removed
}

set ::gate_clusters {}
set ::settled {}
set cluster 0
set removed 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  # Clusters already hung that now stand off their target hang again.
  set rehung 0
  if { $pass > 0 } {
    dict for {name offset} [clusters_off] {
      rehang_cluster $block $name
      if { abs([cluster_offset $name]) >= abs($offset) - 1e-12 } {
        dict set ::settled $name 1
      }
      incr rehung
    }
  }
  lassign [judge_gates $block $ports] late late_pins
  puts "Pass $pass: clusters hung again: $rehung"
  set emptied {}
  foreach kind {port other} {
    set lead [expr { $kind == "port" ? $port_lead : 0.0 }]
    set gates [dict get $late $kind]
    puts "Pass $pass: moved $kind gates: [llength $gates]"
    if { ![llength $gates] } {
      continue
    }
    foreach chunk [split_sinks [gate_location_sinks $gates] 20 30.0] {
      set chunk_gates [lmap sink $chunk { lindex $sink 2 }]
      set pins {}
      foreach gate $chunk_gates {
        lappend pins {*}[dict get $late_pins $kind [$gate getName]]
        lappend emptied [[[$gate findITerm CLK] getNet] getName]
      }
      while { [$block findInst clkearly_$cluster] != "NULL" } {
        incr cluster
      }
      hang_cluster $block clkearly_$cluster $chunk_gates $pins $lead $kind
      incr cluster
    }
  }
  if { ![llength $emptied] && !$rehung } {
    break
  }
  incr removed [remove_empty $block $emptied]
  estimate_parasitics -placement
}
set means [register_mean]
dict for {name hung} $::gate_clusters {
  lassign $hung pins lead
  lassign [pins_mean $pins] slow fast
  puts [format "%s at the end: %.1f ps slow and %.1f ps fast after the register mean (target %.1f)" $name \
    [expr { ($slow - [dict get $means slow]) * 1e12 }] [expr { ($fast - [dict get $means fast]) * 1e12 }] [expr { -$lead * 1e12 }]]
}
set means [register_mean]
puts [format "Late gate clusters: %d, buffers removed: %d, register mean %.1f ps slow, %.1f ps fast" \
  [dict size $::gate_clusters] $removed [expr { [dict get $means slow] * 1e12 }] [expr { [dict get $means fast] * 1e12 }]]
