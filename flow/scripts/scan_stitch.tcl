# SCAN CHAIN STITCHING
# Chains are cut from a walk over the placed scan flops of one clock.
# SCAN_CHAINS lists each clock port with its first and last chain number, for
# example "clk:16:18 sensor_clk:19:19".
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe_height [expr { 5.0 * $dbu }]

# Walk back from a clock pin through clock gates, buffers and inverters to
# the clock port.
proc clock_port_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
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

proc serpentine_order { insts stripe_height } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr { int($y / $stripe_height) }]
    set key [expr { $stripe % 2 ? -$x : $x }]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The walk takes the flops of one clock net (a clock gate's output, or the
# free clock) together, serpentine within the group, and the groups in a
# serpentine of their centres. In runs/R10 a walk over the whole clock put
# 1,717 hold cells in the slice and 5,449 at the top on scan hops between
# registers of different gates, whose clock paths part 90 to 110 ps ahead of
# the capture pin and so take the derate.
proc group_order { insts stripe_height } {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    set stripe [expr { int($y / $count / $stripe_height) }]
    set centre [expr { $x / $count }]
    lappend keyed [list $stripe [expr { $stripe % 2 ? -$centre : $centre }] $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine_order [dict get $groups [lindex $item 2]] $stripe_height]
  }
  return $ordered
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 920 "scan port $name not found"
  }
  return $bterm
}

# Free a scan output from whatever the netlist tied it to.
proc free_scan_out { block bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  if { [llength [$net getBTerms]] == 0 } {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach inst $drivers {
        if { [string match TIE* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  dict lappend domain_flops $clock $inst
}

foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock first last
  if { ![dict exists $domain_flops $clock] } {
    utl::error FLW 921 "no scan flops clocked by $clock"
  }
  set flops [group_order [dict get $domain_flops $clock] $stripe_height]
  dict unset domain_flops $clock
  set chains [expr { $last - $first + 1 }]
  set total [llength $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set number [expr { $first + $chain }]
    set begin [expr { $chain * $total / $chains }]
    set end [expr { ($chain + 1) * $total / $chains - 1 }]
    set in_bterm [port_net $block "scan_in\[$number\]"]
    set out_bterm [port_net $block "scan_out\[$number\]"]
    set previous [$in_bterm getNet]
    foreach inst [lrange $flops $begin $end] {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if { [$qn getNet] == "NULL" } {
        $qn connect [odb::dbNet_create $block "[$inst getName]__scan_q"]
      }
      set previous [$qn getNet]
    }
    free_scan_out $block $out_bterm
    $out_bterm connect $previous
    puts "Scan chain $number ($clock): [expr { $end - $begin + 1 }] flops"
  }
}

dict for {clock flops} $domain_flops {
  utl::error FLW 922 "[llength $flops] scan flops clocked by '$clock' are on no chain"
}
