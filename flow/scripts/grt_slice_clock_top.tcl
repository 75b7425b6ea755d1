# SLICE CLOCK AT GLOBAL ROUTE
# Sourced by grt_pre_top.tcl. The tree step balances the slices' registers
# against the top's on the placement estimate, with clock wires at M5's
# resistance. The resistance-aware global route takes the long slice clock
# net (the root clkroot_clk_slices to the four clkadv buffers, about 170 um
# half perimeter) on faster layers: in runs/R15 the slice clock pins came at
# 163.5 ps at SS against 210.4 ps at the tree step, so the slices' registers
# (pin plus the slice's own mean, SLICE_CLOCK_LATENCY_PS) stood 46.8 ps ahead
# of the top's register mean, and the top's paths into the slices missed
# setup by up to 70.6 ps before repair. A probe with one BUFx4 ahead of the
# slices' root moved the pins by 25.7 ps and setup before repair to -47.1 ps
# (-14,802 ps TNS against -26,773); this step, run as a probe on the same
# route, put two and left the slices 6.5 ps after the top's registers, with
# setup before repair at -47.1 ps (-12,403 ps TNS), now at the reorder
# SRAMs' inputs.
#
# balance_slice_clock measures both means at SS on the global routes, and
# when the slices lead by more than slice_lead_limit it puts a chain of
# BUFx4 delay buffers ahead of the slices' root, one per slice_delay_step,
# legalizes them and routes their nets incrementally (delay_chain and
# route_delay_buffers below). It does not move the top's roots when the
# slices lag; it reports that case. The limits are global, since the flow
# sources this file inside a procedure.
set ::slice_lead_limit 12e-12
set ::slice_delay_step 25e-12

# delay_chain puts count BUFx4 delay buffers, named prefix_0 and on, ahead of
# the input A of the clock buffer inst, each at the buffer's location. It
# runs inside an incremental global route: made by odb::dbInst_create there,
# the buffers left the parasitics estimator out of step and setup repair
# stopped on EST-0104 (scratch run B), and made before the incremental route
# opened, the router's callback crashed on their nets (run C); the
# resizer's insert_buffer keeps both in step (build/probe10, est.tcl).
proc delay_chain { block inst prefix count } {
  set dbu [$block getDbUnitsPerMicron]
  for { set index 0 } { $index < $count } { incr index } {
    set name ${prefix}_$index
    set location [lmap coordinate [$inst getLocation] { expr { $coordinate / double($dbu) } }]
    # insert_buffer appends a number to both names, so they are set again.
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [get_pins "[$inst getName]/A"] -location $location -buffer_name $name -net_name ${name}_net]]
    $delay rename $name
    [[$delay findITerm Y] getNet] rename ${name}_net
    [[$inst findITerm A] getNet] setSigType CLOCK
  }
}

# route_delay_buffers legalizes the new buffers, routes their nets, closes
# the incremental global route and estimates the parasitics again.
proc route_delay_buffers { } {
  detailed_placement
  set res_aware {}
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) } {
    set res_aware -resistance_aware
  }
  global_route -end_incremental {*}$res_aware
  estimate_parasitics -global_routing
}

proc slice_clock_means { block } {
  sta::worst_slack_cmd max
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "depth_slice" } {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr { $sum + [dict get $times clk slow] }]
  }
  set slice_mean [expr { $sum / max(1, [llength $pins]) + $::env(SLICE_CLOCK_LATENCY_PS) * 1e-12 }]
  lassign [::clock_arrival::measure clk] name register_pins means
  return [list $slice_mean [dict get $means slow] [llength $pins]]
}

proc balance_slice_clock { block } {
  set root [$block findInst clkroot_clk_slices]
  if { $root == "NULL" } {
    error "balance_slice_clock: no clkroot_clk_slices"
  }
  lassign [slice_clock_means $block] slice_mean top_mean count
  set lead [expr { $top_mean - $slice_mean }]
  puts [format "Slice clock at global route: %d slices at %.1f ps, top registers at %.1f ps, slices lead by %.1f ps" \
    $count [expr { $slice_mean * 1e12 }] [expr { $top_mean * 1e12 }] [expr { $lead * 1e12 }]]
  if { $lead <= $::slice_lead_limit } {
    return
  }
  set delays [expr { int(round($lead / $::slice_delay_step)) }]
  global_route -start_incremental
  delay_chain $block $root clkdelay_slices_grt $delays
  route_delay_buffers
  lassign [slice_clock_means $block] slice_mean top_mean count
  puts [format "Slice clock at global route: %d delay buffers, slices at %.1f ps, top registers at %.1f ps, slices lead by %.1f ps" \
    $delays [expr { $slice_mean * 1e12 }] [expr { $top_mean * 1e12 }] [expr { ($top_mean - $slice_mean) * 1e12 }]]
}

# SRAM CLOCK AT GLOBAL ROUTE
# The tree step hangs each SRAM's clock buffer (clkadv_*) on the tap that
# puts it SRAM_CLOCK_ADVANCE_PS to 30 ps more ahead of the top's registers on
# the placement estimate. Routed, R15's reorder SRAMs a and b stood 115.6 and
# 117.6 ps ahead at SS (extracted, the mean of early and late arrival; c
# 86 ps), and their slacks were lopsided (build/probe10, clock_groups.tcl):
# setup into a +2.9 ps and into b -20.1 ps at SS, hold at their inputs
# +34.2 and +58.5 ps at FF, and the read paths out of them over 589 ps. So
# an SRAM that leads by more than its advance plus sram_lead_slack gets
# BUFx4 delay buffers ahead of its clock buffer, one per slice_delay_step
# of lead above the advance plus half that slack, which moves the margin
# from its read and hold side to its write setup.
set ::sram_lead_slack 30e-12

proc balance_sram_clocks { block } {
  set advance [expr { $::env(SRAM_CLOCK_ADVANCE_PS) * 1e-12 }]
  lassign [::clock_arrival::measure clk] name register_pins means
  set top_mean [dict get $means slow]
  set plan {}
  foreach inst [$block getInsts] {
    if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
      continue
    }
    set buffer [$block findInst clkadv_[$inst getName]]
    if { $buffer == "NULL" } {
      error "balance_sram_clocks: [$inst getName] has no clkadv buffer"
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getName] == "clkadv_[$inst getName]_net" } {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set sum [expr { $sum + [dict get $times clk slow] }]
        incr count
      }
    }
    if { $count == 0 } {
      error "balance_sram_clocks: no clock pin of [$inst getName] on its clkadv buffer"
    }
    set lead [expr { $top_mean - $sum / $count }]
    set delays 0
    if { $lead > $advance + $::sram_lead_slack } {
      set delays [expr { int(round(($lead - $advance - $::sram_lead_slack / 2) / $::slice_delay_step)) }]
    }
    puts [format "SRAM clock at global route: %s %.1f ps ahead of the top registers (%.1f ps), %d delay buffers" \
      [$inst getName] [expr { $lead * 1e12 }] [expr { $top_mean * 1e12 }] $delays]
    if { $delays > 0 } {
      lappend plan [list $buffer $delays]
    }
  }
  if { ![llength $plan] } {
    return
  }
  global_route -start_incremental
  foreach item $plan {
    lassign $item buffer delays
    delay_chain $block $buffer clkdelay_[$buffer getName]_grt $delays
  }
  route_delay_buffers
  lassign [::clock_arrival::measure clk] name register_pins means
  foreach item $plan {
    lassign $item buffer delays
    set inst_name [string range [$buffer getName] 7 end]
    set pin [lindex [get_pins -of_objects [get_nets clkadv_${inst_name}_net] -filter "direction == input"] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts [format "SRAM clock at global route: %s now %.1f ps ahead" $inst_name \
      [expr { ([dict get $means slow] - [dict get $times clk slow]) * 1e12 }]]
  }
}
