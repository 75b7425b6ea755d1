set check_label "cell count"
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_case.tcl
read_check_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Cell classes of [$block getName] from $::env(CHECK_ODB)"
apply_check_case

set sequential {^(DFF|ASYNC_DFF|SDF|DHL|DLL)}

# CLOCK TREE
# Every cell that the clk and sensor_clk nets reach before a register or a
# macro clock pin: buffers, inverters, dummy loads, clock gates (through CLK
# only) and any other cell that a clock net drives. The flow's list in
# top_clock_cells.tcl goes by master name and misses the CKINVDC dummy loads.
set clock_cells [dict create]
set nets {}
foreach port_name {clk sensor_clk} {
  set bterm [$block findBTerm $port_name]
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
    lappend nets [$bterm getNet]
  }
}
if { ![llength $nets] } {
  fail "no clk or sensor_clk port with a net"
  finish
}
set seen [dict create]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] || [regexp $sequential [$master getName]] } {
        continue
      }
      if { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# NAMES
# Cells that the flow inserts, by the names that the project's scripts and
# OpenROAD give them, in the order tried. Synthesized cells keep Yosys names
# (_123_, or the register's name with its $_DFF type) through resizing, Vt
# swaps and the scan swap.
set name_rules {
  clock    "clock gate clones"         {_clone[0-9]+$}
  clock    "leaf buffer copies"        {^clkbuf_.*_part[0-9]+$}
  clock    "clock tree buffers"        {^clkbuf_}
  clock    "clock dummy loads"         {^clkload[0-9]+$}
  clock    "clock root buffers"        {^clkroot_}
  clock    "clock delay buffers"       {^clkdelay_}
  clock    "macro clock buffers"       {^clkadv_}
  hold     "hold buffers"              {^hold[0-9]+$}
  hold     "hold delay cells"          {^holdfix_[0-9]+_[0-9]+$}
  hold     "ECO delay cells"           {^eco_hold_[0-9]+$}
  repair   "port buffers"              {^(input|output)[0-9]+$}
  repair   "scan enable buffers"       {^scan_en_port_buffer_[0-9]+$}
  repair   "placement repair buffers"  {^place[0-9]+$}
  repair   "slew and load buffers"     {^load_slew[0-9]+$}
  repair   "long wire buffers"         {^wire[0-9]+$}
  repair   "max capacitance buffers"   {^max_cap[0-9]+$}
  repair   "rebuffered nets"           {^rebuffer[0-9]+$}
  repair   "split loads"               {^split[0-9]*$}
  repair   "cloned drivers"            {^clone[0-9]+$}
  logic    "synthesized"               {^_[0-9]+_$|\$_[A-Z]}
}
proc name_rule { name } {
  foreach {class kind pattern} $::name_rules {
    if { [regexp -- $pattern $name] } {
      return [list $class $kind]
    }
  }
  return ""
}

# CLASSES
set classes {combinational registers clock repair hold tie tap macro fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set kinds [dict create]
set traced_unnamed {}
set named_untraced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  lassign [name_rule $name] by_name kind
  if { [regexp {^(FILLER|DECAP)} $master_name] } {
    set class fill
  } elseif { [string match TAPCELL* $master_name] } {
    set class tap
  } elseif { [$master isBlock] } {
    set class macro
  } elseif { [regexp {^TIE(HI|LO)} $master_name] } {
    set class tie
  } elseif { [dict exists $clock_cells $name] } {
    set class clock
    if { $by_name != "clock" } {
      if { [string match ICG* $master_name] } {
        set kind "clock gates"
      } else {
        lappend traced_unnamed "$name ($master_name)"
        set kind "other cells on clock nets"
      }
    }
  } elseif { $by_name == "" } {
    fail "instance $name ($master_name) has a name of no known class"
    continue
  } elseif { $by_name == "clock" } {
    lappend named_untraced "$name ($master_name)"
    set class clock
  } elseif { $by_name == "logic" } {
    set class [expr { [regexp $sequential $master_name] ? "registers" : "combinational" }]
  } else {
    set class $by_name
  }
  incr count($class)
  set area($class) [expr { $area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { $class in {clock repair hold} } {
    dict incr kinds "$class\t$kind"
  }
}

# COMPARISON WITH NAMES
puts "Clock cells reached from clk and sensor_clk: [dict size $clock_cells]"
puts "Reached without a clock name or a clock gate master: [llength $traced_unnamed]"
foreach item [lrange $traced_unnamed 0 9] {
  puts "  $item"
}
puts "Clock names not reached: [llength $named_untraced]"
foreach item [lrange $named_untraced 0 9] {
  puts "  $item"
}
if { [llength $named_untraced] } {
  fail "[llength $named_untraced] cells have clock names but no clock net reaches them"
}

# TABLE
proc row { label cells area } {
  puts [format "%-28s %8d %12.1f" $label $cells $area]
}
set labels {
  combinational "  combinational"
  registers     "  registers"
  clock         "clock tree"
  repair        "repair buffers"
  hold          "hold cells"
  tie           "tie cells"
  tap           "taps"
  macro         "macros"
}
puts ""
puts [format "%-28s %8s %12s" class cells "area (um2)"]
row "synthesized logic" [expr { $count(combinational) + $count(registers) }] \
  [expr { $area(combinational) + $area(registers) }]
set total 0
set total_area 0.0
foreach {class label} $labels {
  row $label $count($class) $area($class)
  incr total $count($class)
  set total_area [expr { $total_area + $area($class) }]
}
row "total" $total $total_area
row "fill and decap (apart)" $count(fill) $area(fill)
puts ""
puts [format "%-28s %8d" "standard cells without taps" [expr { $total - $count(tap) - $count(macro) }]]
set instances [llength [$block getInsts]]
puts [format "%-28s %8d" "instances in the database" $instances]
if { $total + $count(fill) != $instances } {
  fail "the classes hold [expr { $total + $count(fill) }] of $instances instances"
}

puts ""
puts [format "%-8s %-28s %8s" class kind cells]
foreach key [lsort [dict keys $kinds]] {
  lassign [split $key \t] class kind
  puts [format "%-8s %-28s %8d" $class $kind [dict get $kinds $key]]
}

finish
