# CLOCK CELLS
# Repair after the tree swapped the threshold voltage of clock buffers and
# clock gates (runs/R9: two SRAMs of the top lost 35 ps of their advance
# between the tree step and its report, on an unchanged net, and the gates'
# delay chain came out in SLVT while the free registers' chain stayed LVT).
# Every buffer and inverter that the clock ports reach through clock nets is
# marked dont_touch while timing is repaired. A clock gate cannot be: repair
# then stops when it buffers the enable net (RSZ-3006, seen in runs/R9), so
# each gate gets its master back after repair instead.
proc clock_cells { block } {
  set cells {}
  set nets {}
  foreach port_name {clk sensor_clk} {
    set bterm [$block findBTerm $port_name]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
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
        set master [[$inst getMaster] getName]
        if { [string match ICG* $master] } {
          if { [[$iterm getMTerm] getName] != "CLK" } {
            continue
          }
          set output [$inst findITerm GCLK]
        } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
          set output [$inst findITerm Y]
        } else {
          continue
        }
        lappend cells $inst
        if { [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc set_clock_cells_dont_touch { block value } {
  set buffers 0
  set restored 0
  if { $value } {
    set ::clock_gate_masters {}
  }
  foreach inst [clock_cells $block] {
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      if { $value } {
        dict set ::clock_gate_masters [$inst getName] [$master getName]
      } elseif { [dict exists $::clock_gate_masters [$inst getName]] } {
        set original [dict get $::clock_gate_masters [$inst getName]]
        if { $original != [$master getName] } {
          $inst swapMaster [[ord::get_db] findMaster $original]
          incr restored
        }
      }
      continue
    }
    $inst setDoNotTouch $value
    incr buffers
  }
  puts "Clock buffers dont_touch $value: $buffers; clock gates given their master back: $restored"
}
