source $::env(SCRIPTS_DIR)/load.tcl

# MARKERS LEFT BY THE ROUTER
# In R29 the top's detailed route kept one M3 spacing marker from its 13th
# to its 53rd pass, between VDD and the output of a hold buffer (hold14664)
# placed under the via stack of an M5 strap, whose pin could only be reached
# next to the stack's M3 landing. The router cannot move a cell, so the route
# step ends its passes at DETAILED_ROUTE_END_ITERATION, and this session
# moves each cell whose pin lies at a marker with a supply net clear of the
# marker, rips up the nets of every marker, and routes again, as the ECO
# does in a session of its own. Two rounds at most. What is left stays in
# the database and the report, where sign-off's drc finds it.
#
# DRT_MEND_ODB and DRT_MEND_REPORT name another database and report, for a
# trial on a clean slice.
set ::mend_odb $::env(RESULTS_DIR)/5_route.odb
set ::mend_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [info exists ::env(DRT_MEND_REPORT)] } {
  set ::mend_odb $::env(DRT_MEND_ODB)
  set ::mend_report $::env(REPORTS_DIR)/5_route_drc_trial.rpt
  file copy -force $::env(DRT_MEND_REPORT) $::mend_report
}
proc mend_markers { path } {
  set markers {}
  set channel [open $path r]
  set type ""
  set sources {}
  while { [gets $channel line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^srcs: (.*)$} $line -> list] } {
      set sources [regexp -all -inline {\S+} $list]
    } elseif { [regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
    } elseif { $line != "" } {
      puts "DRT mend: line not read in $path: $line"
    }
  }
  close $channel
  return $markers
}

proc mend_movable { inst } {
  set master [$inst getMaster]
  return [expr { [$inst getPlacementStatus] == "PLACED" && ![$master isBlock] && ![$master isPad] \
    && [$master getType] == "CORE" }]
}

proc mend_round { round markers } {
  global mend_report mend_block mend_dbu
  global_route -start_incremental
  set nets {}
  set moved {}
  set targets {}
  foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    set signals {}
    set supply 0
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        puts "DRT mend: $type on $layer at ($x0, $y0): source $source is not a net, left"
        continue
      }
      # The router prints the database's names, whose brackets are escaped.
      set net [$mend_block findNet $name]
      if { $net == "NULL" } {
        set net [$mend_block findNet [string map {\\ ""} $name]]
      }
      if { $net == "NULL" } {
        error "DRT mend: net $name of a marker is not in the database"
      }
      if { [$net getSigType] in {POWER GROUND} } {
        set supply 1
      } else {
        lappend signals $net
      }
    }
    set mx [expr { round(($x0 + $x1) / 2.0 * $mend_dbu) }]
    set my [expr { round(($y0 + $y1) / 2.0 * $mend_dbu) }]
    foreach net $signals {
      dict set nets [$net getName] $net
      if { !$supply } {
        continue
      }
      # The cell whose outline holds the marker, or failing that the nearest
      # one within 1 um, is moved.
      set best ""
      set best_distance [expr { $mend_dbu }]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![mend_movable $inst] } {
          continue
        }
        set box [$inst getBBox]
        set dx [expr { max(0, max([$box xMin] - $mx, $mx - [$box xMax])) }]
        set dy [expr { max(0, max([$box yMin] - $my, $my - [$box yMax])) }]
        set distance [expr { hypot($dx, $dy) }]
        if { $distance <= $best_distance } {
          set best $inst
          set best_distance $distance
        }
      }
      if { $best == "" } {
        puts "DRT mend: $type on $layer at ($x0, $y0): no movable cell of [$net getName] near it"
        continue
      }
      # Round 1 moves the cell to the side of the marker that it mostly
      # lies on, round 2 to the other side, each 0.35 um clear of it.
      set box [$best getBBox]
      set clear [expr { round(0.35 * $mend_dbu) }]
      set left [expr { $mx - [$box xMin] >= [$box xMax] - $mx }]
      if { $round == 2 } {
        set left [expr { !$left }]
      }
      lassign [$best getLocation] x y
      if { $left } {
        set x [expr { $x - ([$box xMax] - $mx) - $clear }]
      } else {
        set x [expr { $x + ($mx - [$box xMin]) + $clear }]
      }
      puts "DRT mend: [$best getName] was at ([expr { [$box xMin] / double($mend_dbu) }],\
        [expr { [$box yMin] / double($mend_dbu) }])"
      $best setLocation $x $y
      dict set moved [$best getName] $best
      dict set targets [$best getName] [list $mx $my]
      puts "DRT mend: $type on $layer at ($x0, $y0) between [join $sources { and }]: [$best getName]\
        moved [expr { $left ? "left" : "right" }]"
    }
  }

  # Only the moved cells are legalized.
  set locked {}
  foreach inst [$mend_block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $moved [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
    set box [$inst getBBox]
    lassign [dict get $targets $name] mx my
    set place "([expr { [$box xMin] / double($mend_dbu) }], [expr { [$box yMin] / double($mend_dbu) }])"
    if { [$box xMin] <= $mx && [$box xMax] >= $mx && [$box yMin] <= $my && [$box yMax] >= $my } {
      puts "DRT mend: $name is still at its marker after legalization, at $place"
    } else {
      puts "DRT mend: $name now at $place"
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "DRT mend round $round: [llength $markers] markers, [dict size $moved] cells moved,\
    [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion

  set arguments [list -output_drc $mend_report -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$arguments
}

# ROUNDS
set markers [mend_markers $::mend_report]
if { ![llength $markers] } {
  puts "DRT mend: $::mend_report lists no marker"
  exit
}
read_db $::mend_odb
set ::mend_block [ord::get_db_block]
set ::mend_dbu [$::mend_block getDbUnitsPerMicron]
remove_fillers
for { set round 1 } { [llength $markers] && $round <= 2 } { incr round } {
  mend_round $round $markers
  set markers [mend_markers $::mend_report]
  puts "DRT mend round $round: [llength $markers] markers left, [drt::detailed_route_num_drvs] violations"
}
if { ![design_is_routed] } {
  error "DRT mend: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![info exists ::env(DRT_MEND_REPORT)] } {
  write_db $::mend_odb
}
