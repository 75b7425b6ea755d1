# LONG LEAF NETS
# Sourced by cts_post.tcl (CTS_TREE_TCL) on the built tree, before the free
# and gated registers are balanced.
#
# The tree builder's leaf clusters at the top reached far beyond the 30 um
# asked for: in runs/R9, 31 of 138 leaf nets spanned over 35 um (half
# perimeter), and one leaf buffer of the gates' tree drove 20 clock gates
# along 95 um of the spine (113 um half perimeter). Its gates' registers were
# 46 to 49 ps after the register mean at the tree step and 73 to 79 ps after
# it once routed, beyond the port register window of 45 ps; the leaf nets
# under 30 um moved by -12 to +10 ps between the two. Each leaf net over
# leaf_span um is now split in halves across its longer side until each part
# spans at most leaf_span_part um; the leaf buffer keeps the first part and
# moves to its centre, and each other part gets a copy of the buffer, driven
# from the same net, at the part's centre.
set leaf_span 40.0
set leaf_span_part 30.0

proc leaf_split_sinks { sinks span } {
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
  if { [llength $sinks] < 2 || ($x1 - $x0 + $y1 - $y0) <= $span * $dbu } {
    return [list $sinks]
  }
  set axis [expr { ($x1 - $x0) >= ($y1 - $y0) ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [leaf_split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $span] \
    [leaf_split_sinks [lrange $sorted $half end] $span]]
}

proc leaf_centre { chunk } {
  set x 0
  set y 0
  foreach sink $chunk {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  return [list [expr { $x / [llength $chunk] }] [expr { $y / [llength $chunk] }]]
}

# The leaf nets: driven by a buffer of the tree builder, with no buffer among
# their loads.
proc long_leaf_nets { block span } {
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        incr buffers
      }
      set box [$iterm getBBox]
      lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    }
    if { $driver == "" || ![string match clkbuf_* [$driver getName]] || $buffers > 0 || [llength $sinks] < 2 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set half_perimeter [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $half_perimeter > $span * $dbu } {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

set leaf_nets 0
set leaf_copies 0
foreach leaf [long_leaf_nets $block $leaf_span] {
  lassign $leaf net driver sinks
  set upstream [[$driver findITerm A] getNet]
  set chunks [leaf_split_sinks $sinks $leaf_span_part]
  $driver setLocation {*}[leaf_centre [lindex $chunks 0]]
  set index 0
  foreach chunk [lrange $chunks 1 end] {
    set name [$driver getName]_part$index
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation {*}[leaf_centre $chunk]
    $copy setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    [$copy findITerm A] connect $upstream
    [$copy findITerm Y] connect $part_net
    foreach sink $chunk {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $part_net
    }
    incr index
    incr leaf_copies
  }
  incr leaf_nets
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Long leaf nets split: $leaf_nets, with $leaf_copies leaf buffer copies"
