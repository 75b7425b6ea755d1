# CLOCK GATE CLONES
# The top's gates control from a few registers to several hundred, and a
# tree below each gate clocked the large groups up to 130 ps after the mean.
# A first run then found 6,097 hold misses (-124 ps, from the rasterizer
# inputs into the skid registers) and ran out of hold buffers (RSZ-0060).
# So every gate drives its registers directly, and the tree is built above
# the gates instead. A gate's registers are split in halves across their
# longer side until each group has at most gate_fanout registers within
# gate_span um (half perimeter); the gate keeps the first group, each other
# group gets a clone, and each gate stands at its group's centre. In runs/R8
# the groups were cut as bands and runs, up to 92 um long, and the gates
# that kept their first group stayed where placement had put them: those
# nets reached 163 ps of clock slew at the typical corner, against 60.
set block [ord::get_db_block]
set gate_fanout 20
set gate_span 30.0

proc split_sinks { sinks fanout span } {
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach sink $sinks {
    lassign $sink x y
    set x0 [expr { min($x0, $x) }]
    set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]
    set y1 [expr { max($y1, $y) }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  if { [llength $sinks] < 2 || ([llength $sinks] <= $fanout && ($width + $height) <= $span * $dbu) } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $fanout $span] \
    [split_sinks [lrange $sorted $half end] $fanout $span]]
}

proc move_to_centre { inst chunk } {
  set x 0
  set y 0
  foreach sink $chunk {
    lassign $sink sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr { $x / [llength $chunk] }] [expr { $y / [llength $chunk] }]
  $inst setPlacementStatus PLACED
}

proc clone_gate { block gate fanout span } {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    return 0
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if { ![llength $sinks] } {
    return 0
  }
  set chunks [split_sinks $sinks $fanout $span]
  move_to_centre $gate [lindex $chunks 0]

  set clones 0
  foreach chunk [lrange $chunks 1 end] {
    set name [$gate getName]_clone$clones
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    foreach sink $chunk {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    move_to_centre $clone $chunk
    incr clones
  }
  return $clones
}

set cloned 0
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach inst $gates {
  incr cloned [clone_gate $block $inst $gate_fanout $gate_span]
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
# so setup repair after the tree stops after 300 iterations. In runs/R8 one
# call repaired setup and hold under that limit, and hold stopped with 7,307
# buffers and misses of -67 ps left at scan inputs. Hold is now repaired in
# a call of its own, up to 2,000 iterations, with buffers up to 30% of the
# instances.
# The clock cells are held as they are during repair (top_clock_cells.tcl).
# Late gate groups get branches of their own first (cts_gates_top.tcl).
source [file join [file dirname [info script]] top_clock_cells.tcl]
set ::cts_gates_tcl [file join [file dirname [info script]] cts_gates_top.tcl]
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper { args } {
  set block [ord::get_db_block]
  if { ![info exists ::cts_gates_done] } {
    set ::cts_gates_done 1
    source $::cts_gates_tcl
  }
  set_clock_cells_dont_touch $block 1
  if { [lsearch -exact $args -setup] < 0 && [lsearch -exact $args -hold] < 0 } {
    repair_timing_helper_stock {*}$args -setup -max_iterations 300
    repair_timing_helper_stock {*}$args -hold -max_iterations 2000 -max_buffer_percent 30
  } elseif { [lsearch -exact $args -hold] >= 0 } {
    repair_timing_helper_stock {*}$args -max_iterations 2000 -max_buffer_percent 30
  } else {
    repair_timing_helper_stock {*}$args -max_iterations 300
  }
  set_clock_cells_dont_touch $block 0
}

# LEGALIZATION
# Hold repair piles its buffers beside the rasterizer and scan ports, and the
# default search of 27 um left some of them without a site (DPL-0036). The
# placements after the tree may move a cell up to 100 um.
rename detailed_placement detailed_placement_stock
proc detailed_placement { args } {
  detailed_placement_stock -max_displacement {100 100} {*}$args
}
