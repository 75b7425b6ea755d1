# DETAILED ROUTE
# Sourced by eco.tcl, in the repair session after its edits and in a
# resumed session (ECO_RESUME) with the repair session's record.
#
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch: in R26 and R27 on
# u_slot_queues.g_queue[3].g_lane[3].stored_q[120]/SE, a register that
# neither moved nor changed and had no new or changed cell within 2 um
# (runs/R26_views_hold.rst). The nets of those pins then lose their wires,
# and the database is written and routed in a session of its own: a second
# detailed_route in the session that stopped never converged, whatever lost
# its wires. In R26, after the wires of that scan enable net alone, it ended
# at 1,117 violations; in R27, after every signal net's, at 1,193; in both
# the last passes took no time and mended nothing (runs/R27_eco_route.rst).
# The Makefile runs the resumed session up to three times; a database that
# still stops the router then stops the step.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if { ![info exists route_sessions] } {
  set route_sessions 0
  set route_seconds 0
}
incr route_sessions
set route_start [clock seconds]
if { [catch { tee -variable route_log [list detailed_route {*}$route_args] } message] } {
  set stuck {}
  foreach line [split $route_log "\n"] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name] } {
      # The router prints the database's name, whose brackets are escaped.
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
      set terminal [string range $pin_name [expr { $split + 1 }] end]
      set pin_name [string map {\\ ""} $pin_name]
      if { $split < 0 || $inst == "NULL" } {
        error "ECO: detailed route stopped on a pin that is not in the database: $pin_name"
      }
      set iterm [$inst findITerm $terminal]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        error "ECO: detailed route stopped on a pin without a net: $pin_name"
      }
      lappend stuck_pins $pin_name
      dict set stuck [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  if { ![dict size $stuck] || $route_sessions >= 4 } {
    error "ECO: detailed route stopped: $message"
  }
  destroy_wires [dict values $stuck]
  set rerouted_names [lsort -unique [concat $rerouted_names [dict keys $stuck]]]
  set route_remedy stuck_nets_in_a_new_session
  incr route_seconds [expr { [clock seconds] - $route_start }]
  write_db $resume_odb
  set channel [open $resume_state w]
  foreach name {kept header before resized sized inserted repeaters clock_delays rerouted_names left
    stuck_pins route_remedy route_sessions route_seconds} {
    puts $channel [list set $name [set $name]]
  }
  close $channel
  puts "ECO: pins without access: [join $stuck_pins {, }]; the wires of [join [dict keys $stuck] {, }] are\
    destroyed and the database is routed in a session of its own"
  exit
}
incr route_seconds [expr { [clock seconds] - $route_start }]
set route_minutes [format %.1f [expr { $route_seconds / 60.0 }]]
set route_violations [drt::detailed_route_num_drvs]
if { ![design_is_routed] } {
  error "ECO: nets are left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
# The database is written before it is extracted, since extraction rewrites
# its wires (INPUT in eco.tcl); it replaces 5_route.odb only if setup holds.
write_db $routed.tmp
extract_corners $::env(OBJECTS_DIR)/eco_after.spef
if { $resume } {
  read_sdc $::env(FLOW_SDC)
}
set after [design_figures]
set lines [concat $header [figure_lines $before $after]]
dict for {name values} $resized {
  lassign $values original cell slew
  lappend lines [join [list resized slow $name $original $cell] "\t"]
}
dict for {name values} $sized {
  lassign $values original cell
  lappend lines [join [list sized slow $name $original $cell] "\t"]
}
dict for {name values} $inserted {
  lassign $values cell pin hold load_pin
  lappend lines [join [list added all $name $load_pin $cell] "\t"]
  lappend lines [join [list hold all $pin $hold [format %.1f [pin_slack [get_pins $pin] min all]]] "\t"]
}
dict for {name values} $repeaters {
  lassign $values cell load_pin slew corner
  lappend lines [join [list repeater $corner $name $load_pin $cell] "\t"]
}
dict for {name values} $clock_delays {
  lassign $values cell input_name earliest setup hold
  lappend lines [join [list clock_delay slow $name $input_name $cell] "\t"]
  lappend lines [join [list clock_predicted slow $name $earliest "setup $setup hold $hold"] "\t"]
}
foreach name $rerouted_names {
  lappend lines [join [list rerouted - $name - -] "\t"]
}
foreach row $left {
  lassign $row check name reason
  lappend lines [join [list left - $name $check $reason] "\t"]
}
foreach pin $stuck_pins {
  lappend lines [join [list no_access - $pin - -] "\t"]
}
lappend lines [join [list router_remedy - - - $route_remedy] "\t"]
lappend lines [join [list router_violations - - - $route_violations] "\t"]
lappend lines [join [list router_minutes - - - $route_minutes] "\t"]

# SETUP
# The ECO must leave no router violation and must not cost setup at the
# slow corner. If it does either, the step stops and leaves the route step's
# database in place.
if { $route_violations > 0 } {
  lappend lines [join {result - not_applied_router_violations - -} "\t"]
  write_report $report_file $lines
  file copy -force $kept $routed
  file delete $routed.tmp $written_hash $resume_odb $resume_state
  puts "ECO: the detailed router left $route_violations violations; 5_route.odb is the route step's database, unchanged"
  exit
}
set setup_before [expr { min(0.0, [dict get $before slow setup_worst]) }]
set setup_after [expr { min(0.0, [dict get $after slow setup_worst]) }]
set tns_before [dict get $before slow setup_tns]
set tns_after [dict get $after slow setup_tns]
if { $setup_after < $setup_before - 0.5 || $tns_after < $tns_before - 1.0 } {
  lappend lines [join {result - not_applied_setup_worse - -} "\t"]
  write_report $report_file $lines
  file copy -force $kept $routed
  file delete $routed.tmp $written_hash $resume_odb $resume_state
  puts "ECO: setup at the slow corner got worse (WNS $setup_before to $setup_after ps,\
    TNS $tns_before to $tns_after ps); 5_route.odb is the route step's database, unchanged"
  exit
}

file rename -force $routed.tmp $routed
file delete $resume_odb $resume_state
set channel [open $written_hash w]
puts $channel [file_hash $routed]
close $channel
lappend lines [join {result - changed - -} "\t"]
write_report $report_file $lines
puts "ECO: [dict size $inserted] delay cells, [dict size $repeaters] repeaters, [dict size $clock_delays] clock delay buffers,\
  [dict size $resized] drivers resized,\
  [dict size $sized] cells sized for setup,\
  [llength $rerouted_names] nets routed again, $route_violations router violations"
