# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well
# apart from the registers. The SRAM and slice clock pins are taken off the
# clock net here and hung back on the register tree once it stands
# (cts_post.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
set detached {fakeregfile_* rclk fakeregfile_* wclk depth_slice clk}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {master_pattern pin_name} $detached {
    if { ![string match $master_pattern $master] } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# CLOCK GATES
# The RTL's clock gate wrapper holds ICGx1, which took 60 ps to drive the
# root of its own tree. The gates are swapped for ICGx4, as the tree's
# buffers are chosen, in the Vt that CLOCK_GATE_VT names.
set gate_vt L
if { [info exists ::env(CLOCK_GATE_VT)] } {
  set gate_vt $::env(CLOCK_GATE_VT)
}
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$gate_vt]
set swapped 0
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates swapped to [$gate_master getName]: $swapped"

# ROOT BUFFERS
# The stock tree put the clock gates on an H-tree of three levels and padded
# the other registers to match, for 281 ps of insertion in the slice. Here the
# clk port drives two buffers: one for every clock gate and one for the free
# registers. The tree builder then works only below them and below each gate.
proc centroid { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

proc split_root { block port_name master_name } {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]

  # The port drives one buffer at its pin, so that the far loads see a strong
  # driver rather than the port's own.
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkroot_$port_name]
  set pin_box [$bterm getBBox]
  $port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $port_buffer setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block clkroot_${port_name}_trunk]
  $trunk setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $trunk
  set port_net $trunk
  set gates {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set tree_nets {}
  foreach {group iterms} [list gates $gates registers $registers] {
    if { ![llength $iterms] } {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkroot_${port_name}_$group]
    $buffer setLocation {*}[centroid $iterms]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkroot_${port_name}_${group}_net]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    puts "$port_name: [llength $iterms] $group on [$buffer getName]"
    if { $group == "registers" } {
      lappend tree_nets [$net getName]
    }
  }
  foreach iterm $gates {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend tree_nets [$gated getName]
    }
  }
  return $tree_nets
}

set tree_nets {}
foreach port_name {clk sensor_clk} {
  if { [$block findBTerm $port_name] != "NULL" } {
    lappend tree_nets {*}[split_root $block $port_name BUFx24_ASAP7_75t_L]
  }
}
# The tree builder splits -clk_nets on spaces, so names go in as they are.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"
detailed_placement
source $::env(LAYER_PARASITICS_FILE)
