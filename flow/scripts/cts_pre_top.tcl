# CLOCK GATE CLONES
# The top's gates control from a few registers to several hundred, and a
# tree below each gate clocked the large groups up to 130 ps after the mean.
# A first run then found 6,097 hold misses (-124 ps, from the rasterizer
# inputs into the skid registers) and ran out of hold buffers (RSZ-0060).
# Each gate with more than gate_fanout registers is cloned, one clone for each
# group of nearby registers, so that every gate drives its registers directly
# and the tree is built above the gates instead.
set block [ord::get_db_block]
set gate_fanout 24

proc clone_gate { block gate fanout } {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set count [llength $sinks]
  if { $count <= $fanout } {
    return 0
  }

  # Bands across y, each cut into runs along x.
  set groups [expr { ($count + $fanout - 1) / $fanout }]
  set bands [expr { max(1, int(round(sqrt($groups)))) }]
  set per_band [expr { ($count + $bands - 1) / $bands }]
  set sorted [lsort -integer -index 1 $sinks]
  set chunks {}
  for { set band 0 } { $band < $bands } { incr band } {
    set row [lsort -integer -index 0 [lrange $sorted [expr { $band * $per_band }] [expr { ($band + 1) * $per_band - 1 }]]]
    for { set start 0 } { $start < [llength $row] } { incr start $fanout } {
      lappend chunks [lrange $row $start [expr { $start + $fanout - 1 }]]
    }
  }

  set clones 0
  foreach chunk [lrange $chunks 1 end] {
    set name [$gate getName]_clone$clones
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $chunk {
      lassign $sink sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr { $x / [llength $chunk] }] [expr { $y / [llength $chunk] }]
    $clone setPlacementStatus PLACED
    incr clones
  }
  return $clones
}

set cloned 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr cloned [clone_gate $block $inst $gate_fanout]
  }
}
puts "Clock gate clones: $cloned"

source [file join [file dirname [info script]] cts_pre.tcl]

# TREE NETS
# The tree builder works above the gates only: below the port's root
# buffers, for the gates and for the free registers of each clock.
set tree_nets {}
foreach net_name {clkroot_clk_gates_net clkroot_clk_registers_net clkroot_sensor_clk_registers_net} {
  if { [$block findNet $net_name] != "NULL" } {
    lappend tree_nets $net_name
  }
}
regsub -- {-clk_nets \{[^\}]*\}} $::env(CTS_ARGS) "-clk_nets {$tree_nets}" ::env(CTS_ARGS)
puts "Tree nets: $tree_nets"

# REPAIR LIMITS
# Setup repair after the tree took 25 minutes at the top for the last 40 ps,
# so each repair after the tree stops after 300 iterations, and hold repair
# may add buffers up to 30% of the instances.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper { args } {
  repair_timing_helper_stock {*}$args -max_iterations 300 -max_buffer_percent 30
}

# LEGALIZATION
# Hold repair piles its buffers beside the rasterizer and scan ports, and the
# default search of 27 um left some of them without a site (DPL-0036). The
# placements after the tree may move a cell up to 100 um.
rename detailed_placement detailed_placement_stock
proc detailed_placement { args } {
  detailed_placement_stock -max_displacement {100 100} {*}$args
}
