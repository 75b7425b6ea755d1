# TOP TREE STEP
# Sourced by cts_post.tcl (CTS_TREE_TCL) on the built tree, before the free
# and gated registers are balanced: long leaf nets are split first
# (top_cts_split.tcl), then long branch nets get repeaters.
source [file join [file dirname [info script]] top_cts_split.tcl]

# LONG BRANCH NETS
# The tree builder spreads one branch buffer's loads along half the spine. In
# runs/R12 the gates' tree had one level between its root and its leaves:
# clkbuf_1_1_0_clkroot_clk_gates_net drove 32 leaf buffers over 177 um (half
# perimeter, 132.6 fF), and the leaves at its far end took 188 ps at SS once
# routed. Each branch net of the tree builder (a clkbuf_ driver whose loads
# are all buffers, at least branch_loads of them) that spans over branch_span
# um is split in parts of at most branch_part um, and every part gets a
# repeater of the driver's master at its centre, driven from the branch net,
# so that all its leaves keep the same number of levels. The balancing that
# follows sees the added level.
set branch_span 60.0
set branch_part 40.0
set branch_loads 4

proc long_branch_nets { block span min_loads } {
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        incr others
      }
      set box [$iterm getBBox]
      lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    }
    if { $driver == "" || ![string match clkbuf_* [$driver getName]] || $others > 0 || [llength $sinks] < $min_loads } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set half_perimeter [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $half_perimeter > $span * $dbu } {
      lappend branches [list $net $driver $sinks [expr { $half_perimeter / double($dbu) }]]
    }
  }
  return $branches
}

set branch_nets 0
set branch_repeaters 0
foreach branch [long_branch_nets $block $branch_span $branch_loads] {
  lassign $branch net driver sinks span
  set chunks [leaf_split_sinks $sinks $branch_part]
  set index 0
  foreach chunk $chunks {
    set name [$driver getName]_rep$index
    set repeater [odb::dbInst_create $block [$driver getMaster] $name]
    $repeater setLocation {*}[leaf_centre $chunk]
    $repeater setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    foreach sink $chunk {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $part_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $part_net
    incr index
    incr branch_repeaters
  }
  puts [format "Branch net %s: %d loads over %.1f um, %d repeaters" [$net getName] [llength $sinks] $span $index]
  incr branch_nets
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Long branch nets: $branch_nets, with $branch_repeaters repeaters"
