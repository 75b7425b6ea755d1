source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# INPUT
# The route step's database is kept beside the result as 5_route_pre_eco.odb,
# and every run of this step starts from it. The hash of a database that this
# step wrote is kept in 5_route_eco.sha256, so that a rerun of this step alone
# does not start from its own result.
#
# The step runs in three sessions. With ECO_EXTRACT set, the kept database is
# extracted and its parasitics written to eco_before.spef; the repair session
# then reads that file and never extracts before it writes its database.
# Extraction rewrites every wire of the database in memory (R19: on 3,000
# nets of R19's routed top, 103,225 path segments became 3,000 and all 8,680
# patch rectangles that the detailed router had added for minimum area were
# gone; build/probe12/ext_ops.tcl). An ECO that extracted first and then routed
# over those wires reached 958,439 router violations (R18), and one that wrote
# its database after extracting failed sign-off's routing, DRC and LVS (R19)
# although its router had reported none. With ECO_MEASURE set, the step's
# result is read back in a session of its own and its figures are added to
# the record: in the ECO's own session the estimates made for the new cells
# gave 3 failing hold endpoints where a new session found 8
# (tests/cases/eco_hold_few.sdc).
set routed $::env(RESULTS_DIR)/5_route.odb
set kept $::env(RESULTS_DIR)/5_route_pre_eco.odb
set written_hash $::env(RESULTS_DIR)/5_route_eco.sha256
set report_file $::env(REPORTS_DIR)/eco.rpt
set before_spef $::env(OBJECTS_DIR)/eco_before.spef
set before_hash $::env(OBJECTS_DIR)/eco_before.sha256

proc file_hash { path } {
  return [lindex [exec sha256sum $path] 0]
}

proc env_flag { name } {
  return [expr { [info exists ::env($name)] && $::env($name) == 1 }]
}

set measure [env_flag ECO_MEASURE]
set extract_only [env_flag ECO_EXTRACT]
# With ECO_RESUME set, a repair session's database is routed in a session of
# its own (DETAILED ROUTE in eco_route.tcl); with nothing to resume the
# session ends at once.
set resume [env_flag ECO_RESUME]
set resume_odb $::env(RESULTS_DIR)/5_4_eco_resume.odb
set resume_state $::env(RESULTS_DIR)/5_4_eco_resume.tcl
if { $resume && ![file exists $resume_state] } {
  puts "ECO: no route to resume"
  exit
}
if { !$resume } {
  file delete $resume_odb $resume_state
}
if { $extract_only } {
  set own_result 0
  if { [file exists $written_hash] && [file exists $routed] } {
    set channel [open $written_hash]
    set own_result [expr { [string trim [read $channel]] == [file_hash $routed] }]
    close $channel
  }
  if { !$own_result } {
    file copy -force $routed $kept
  }
} elseif { $measure } {
  set kept $routed
} elseif { $resume } {
  set kept $resume_odb
}
if { ![file exists $kept] } {
  error "ECO: 5_route.odb is this step's own result, and its input $kept is missing"
}
if { !$extract_only && !$measure && !$resume } {
  if { ![file exists $before_hash] } {
    error "ECO: no parasitics of $kept; run this step with ECO_EXTRACT=1 first"
  }
  set channel [open $before_hash]
  set extracted_hash [string trim [read $channel]]
  close $channel
  if { $extracted_hash != [file_hash $kept] } {
    error "ECO: $before_spef was extracted from another database than $kept"
  }
}
read_db $kept
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)
source_env_var_if_exists PRE_FINAL_REPORT_TCL
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AND CONSTRAINTS
# Extracted as the final report does, and read for each corner: the flow's
# final report reads its SPEF once, which left hold at the fast corner 6 ps
# away from sign-off's. The SDC of the flow is read once the parasitics are
# in, because its port budgets count from the mean register arrival, and
# 5_route.sdc keeps the reference pin chosen at the tree step.
define_process_corner -ext_model_index 0 X

proc read_corners { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc extract_corners { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corners $spef
}

if { $extract_only } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $before_spef
  set channel [open $before_hash w]
  puts $channel [file_hash $kept]
  close $channel
  puts "ECO: parasitics of [file tail $kept] written to [file tail $before_spef]"
  exit
}
if { $measure } {
  extract_corners $::env(OBJECTS_DIR)/eco_measure.spef
} elseif { !$resume } {
  read_corners $before_spef
}
set ::clock_tree_built 1
if { !$resume } {
  read_sdc $::env(FLOW_SDC)
}

# FIGURES
# Limit checks are read from the timer's report. A line that names a
# violation but cannot be read stops the step.
proc limit_checks { check corner violators { net "" } } {
  set options [list -$check -scenes $corner -no_line_splits -digits 2]
  if { $violators } {
    lappend options -violators
  }
  if { $net != "" } {
    lappend options -net $net
  }
  sta::redirect_string_begin
  report_check_types {*}$options
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line \
      -> pin limit value slack] } {
      lappend rows [list $pin $limit $value $slack]
    } elseif { [regexp {VIOLATED|MET} $line] } {
      error "ECO: unread line in the $check report: $line"
    }
  }
  return $rows
}

# A corner of "all" times every corner at once.
proc scene_args { corner } {
  return [expr { $corner == "all" ? {} : [list -scenes $corner] }]
}

# Each endpoint once, at its worst slack over the path groups.
proc endpoint_slacks { side corner slack_max } {
  set worst {}
  set pins {}
  foreach path [find_timing_paths -path_delay $side {*}[scene_args $corner] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
      dict set worst $name $slack
      dict set pins $name $pin
    }
  }
  set ends {}
  foreach name [lsort [dict keys $worst]] {
    lappend ends [list [dict get $pins $name] [dict get $worst $name]]
  }
  return [lsort -real -index 1 $ends]
}

# The worst slack of the paths to a pin, over every path group: an endpoint
# that is also the end of a path delay exception has one path in each group.
# R22 took the first path alone, which at the rasterizer's beat registers was
# the rst_n path delay at +123.6 ps where the clock group's path stood at
# +36.7 ps (runs/R23_path_groups.rst), and put delay cells there that left 50
# endpoints at -24.4 ps after the ECO.
proc pin_slack { pin side corner { through -to } } {
  set worst 1e30
  foreach path [find_timing_paths $through $pin -path_delay $side {*}[scene_args $corner] -group_path_count 1 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The worst slack of the paths through a pin, over every path group.
proc through_slack { pin side corner } {
  return [pin_slack $pin $side $corner -through]
}

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of
# their clock's mean register arrival, at every corner. They are the
# registers whose data pins a data input port reaches through logic, and
# those whose outputs reach a data output port; clocks, resets, the scan
# enable, test mode and the scan chains' ports are left out.
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc port_register_names { } {
  global register_names
  set skip {rst_n sensor_rst_n scan_en test_mode}
  set names {}
  foreach ports [list [all_inputs -no_clocks] [all_outputs]] {
    set chosen {}
    foreach port $ports {
      set name [get_full_name $port]
      if { $name ni $skip && ![string match scan_* $name] } {
        lappend chosen $port
      }
    }
    if { ![llength $chosen] } {
      continue
    }
    if { [get_property [lindex $chosen 0] direction] == "input" } {
      set pins [get_fanout -from $chosen -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $chosen -startpoints_only -flat]
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set split [string last / $name]
      if { $split > 0 && [dict exists $register_names [string range $name 0 [expr { $split - 1 }]]] } {
        dict set names [string range $name 0 [expr { $split - 1 }]] 1
      }
    }
  }
  return $names
}

# {clock {register clock pin {corner seconds}}}: each register's arrival
# less its clock's mean register arrival at that corner, as sign-off's
# helper measures both; and {clock limit}, 5% of each clock's period.
proc register_offsets { } {
  set offsets {}
  set limits {}
  foreach clock [all_clocks] {
    if { [$clock is_virtual] } {
      continue
    }
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict set limits $name [expr { 0.05 * [$clock period] }]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set offsets $name [get_full_name $pin] $corner [expr { $time - [dict get $means $corner] }]
      }
    }
  }
  return [list $offsets $limits]
}

proc design_figures { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      dict set figures $corner ${check}_worst \
        [format %.1f [expr { [sta::worst_slack_scene $scene $side] * 1e12 }]]
      dict set figures $corner ${check}_tns \
        [format %.1f [expr { [sta::total_negative_slack_scene_cmd $scene $side] * 1e12 }]]
      dict set figures $corner ${check}_endpoints [llength [endpoint_slacks $side $corner 0]]
    }
    foreach {check name} {max_slew slew max_capacitance cap} {
      set worst [lindex [limit_checks $check $corner 0] 0]
      dict set figures $corner ${name}_worst [expr { $worst == "" ? "-" : [lindex $worst 2] }]
      dict set figures $corner ${name}_pins [llength [limit_checks $check $corner 1]]
    }
  }
  # The port register farthest from its clock's mean, and the number over
  # the limit, at each corner; every clock of the design counts.
  set ports [port_register_names]
  lassign [register_offsets] offsets limits
  foreach corner $::env(CORNERS) {
    set worst 0.0
    set over 0
    dict for {clock pins} $offsets {
      dict for {pin corners} $pins {
        if { ![dict exists $ports [file dirname $pin]] } {
          continue
        }
        set offset [dict get $corners $corner]
        if { abs($offset) > abs($worst) } {
          set worst $offset
        }
        if { abs($offset) > [dict get $limits $clock] } {
          incr over
        }
      }
    }
    dict set figures $corner port_skew_worst [format %.1f [expr { $worst * 1e12 }]]
    dict set figures $corner port_skew_registers $over
  }
  return $figures
}

# The given nets lose their wires; the detailed router routes them again.
proc destroy_wires { nets } {
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc write_report { path lines } {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc figure_lines { before after } {
  set lines {}
  dict for {corner values} $before {
    dict for {name value} $values {
      lappend lines [join [list figure $corner $name $value [dict get $after $corner $name]] "\t"]
    }
  }
  return $lines
}

# A resumed session takes the repair session's record and routes its
# database; the SDC is read once the routed database is extracted.
if { $resume } {
  source $resume_state
  source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
  exit
}

set before [design_figures]
if { $measure } {
  if { ![file exists $report_file] } {
    error "ECO: no record $report_file to add the measured figures to"
  }
  set channel [open $report_file a]
  dict for {corner values} $before {
    dict for {name value} $values {
      puts $channel [join [list measured $corner $name - $value] "\t"]
    }
  }
  close $channel
  puts "ECO: figures of [file tail $routed] measured in a session of their own"
  exit
}

# FAILING ENDPOINTS AND NETS
# Hold is repaired where it fails at any corner, and slew and
# capacitance where they fail at either. More than a few dozen of
# either is no case for an ECO on the routed database: the step then stops.
set eco_limit 50
set hold_ends [endpoint_slacks min all 0]
# Both corners: the slices' views allow 100 ps at their inputs at SS and
# 55 ps at FF, and R24 passed the first at five pins where it missed the
# second.
set limit_pins {}
foreach corner {slow fast} {
  foreach check {max_slew max_capacitance} {
    foreach row [limit_checks $check $corner 1] {
      lappend limit_pins [lindex $row 0]
    }
  }
}
set drivers {}
set left {}
foreach pin_name $limit_pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set inst [expr { $driver == "" ? "" : [get_cells -of_objects $driver] }]
  if { $inst == "" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    lappend left [list slew $pin_name "not driven by a standard cell"]
    continue
  }
  dict set drivers [get_full_name $inst] [get_full_name $net]
}
set setup_ends [endpoint_slacks max slow 0]
puts "ECO: [llength $hold_ends] hold endpoints,\
  [dict size $drivers] drivers over the slew or capacitance limit at the slow corner,\
  [llength $setup_ends] setup endpoints at the slow corner"



set header [list "# ECO on the routed database, flow/scripts/eco.tcl (times in ps, capacitance in fF)" \
  [join {item corner name before after} "\t"] \
  [join [list input - [file tail $kept] - -] "\t"]]

# The routed database stays as the route step left it when nothing fails,
# and when more fails than an ECO should mend: the record says which, and
# sign-off then shows the misses.
proc leave_unchanged { result message } {
  global kept routed written_hash report_file header before
  file copy -force $kept $routed
  file delete $written_hash
  write_report $report_file [concat $header [figure_lines $before $before] \
    [list [join [list result - $result - -] "\t"]]]
  puts "ECO: $message; 5_route.odb is the route step's database, unchanged"
  exit
}

set port_over 0
dict for {corner values} $before {
  incr port_over [dict get $values port_skew_registers]
}
if { ![llength $hold_ends] && ![dict size $drivers] && ![llength $setup_ends] && !$port_over } {
  leave_unchanged unchanged "nothing fails"
}
# Setup misses alone do not bound the ECO: it only sizes cells for them, and
# the nets on every cell that it sizes are routed again below. Until R16
# more than 200 setup endpoints also left the database as routed, which in
# R15 and R16 kept the ECO from mending 3 and 30 hold endpoints and 35
# drivers over their slew limit, all within its limits.
if { [llength $hold_ends] > $eco_limit || [dict size $drivers] > $eco_limit } {
  leave_unchanged "not_applied_over_limit" "more than $eco_limit failing hold endpoints or drivers:\
    not an ECO's size"
}

# Routing every signal net again moved hold at untouched endpoints of the
# routed slice by up to 1.4 ps (tests/cases/eco_hold_few.sdc: eight endpoints
# went from 0.2 to 1.3 ps to -0.1 to -0.7 ps), and the detailed router may
# still move wires next to the changed nets. Once the ECO runs, the
# endpoints within 3 ps of failing are mended too.
set reroute_reach 3.0

# PORT REGISTER GROUPS
# In R26 four beat registers of the rasterizer input came 47.4 and 49.2 ps
# before the clock's mean at SS against sign-off's 45.45 ps, each clone of
# the beat gate that clocks them (u_rast_input.u_beat_gate.u_cell_clone23
# and clone24) driving three registers and one alone (runs/R27_eco_route.rst).
# A port register more than port_reach inside the limit early is mended at
# the cell that drives its clock net, which gets delay buffers before its
# clock input below (PORT REGISTER CLOCKS), if that net drives registers
# alone.
set port_reach 5e-12
set ports [port_register_names]
lassign [register_offsets] offsets port_limits
set clock_groups {}
dict for {clock pins} $offsets {
  set limit [expr { [dict get $port_limits $clock] - $port_reach }]
  dict for {pin corners} $pins {
    if { ![dict exists $ports [file dirname $pin]] } {
      continue
    }
    set early 0
    set late 0
    dict for {corner offset} $corners {
      set early [expr { $early || $offset < -$limit }]
      set late [expr { $late || $offset > $limit }]
    }
    if { $late } {
      lappend left [list port_skew $pin "late; a delay buffer does not mend it"]
      continue
    }
    if { !$early } {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver == "" } {
      lappend left [list port_skew $pin "its clock net has no driving cell"]
      continue
    }
    dict set clock_groups [get_full_name $driver] $clock
  }
}
dict for {driver_name clock} $clock_groups {
  set driver_inst [get_cells -of_objects [get_pins $driver_name]]
  set net [get_nets -of_objects [get_pins $driver_name]]
  set input ""
  foreach pin_name {CLK A} {
    set input [get_pins -quiet [get_full_name $driver_inst]/$pin_name]
    if { $input != "" } {
      break
    }
  }
  set pins {}
  set others 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if { [dict exists $offsets $clock [get_full_name $load]] } {
      lappend pins [get_full_name $load]
    } else {
      incr others
    }
  }
  if { $input == "" || $others } {
    lappend left [list port_skew $driver_name "drives more than registers, or has no clock input"]
    dict unset clock_groups $driver_name
    continue
  }
  set low {}
  set high {}
  foreach pin $pins {
    dict for {corner offset} [dict get $offsets $clock $pin] {
      if { ![dict exists $low $corner] || $offset < [dict get $low $corner] } {
        dict set low $corner $offset
      }
      if { ![dict exists $high $corner] || $offset > [dict get $high $corner] } {
        dict set high $corner $offset
      }
    }
  }
  dict set clock_groups $driver_name [list $clock [get_full_name $input] $pins $low $high]
}
puts "ECO: [dict size $clock_groups] clock drivers of port registers more than\
  [format %.1f [expr { $port_reach * 1e12 }]] ps inside the limit early"

remove_fillers

# SNAPSHOT
# Each cell's master, place and pin connections before the edits. A net
# loses its wires below only where a cell on it changed the shape or place
# of its pins, or a pin changed net: a threshold voltage swap keeps the
# cell's layout, so its nets keep their wires. In R20, which routed every
# net on a changed cell again, the 62-load select net of place9729 was
# routed again for a swap of that buffer alone, and its wire delay to the
# worst path's next gate rose from 81 to 101 ps (build/probe12/cmp.tcl).
proc cell_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $pins
}

set snapshot {}
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [cell_pins $inst]]
}

global_route -start_incremental
set changed {}

# DRIVER SIZES
# Each driver takes the smallest stronger cell of its family and threshold
# voltage that brings every pin of its net within the slew margin of the
# flow (SLEW_MARGIN) and the capacitance limit. The net keeps its extracted
# parasitics while sizes are tried.
proc net_within_limits { net_name margin } {
  foreach corner {slow fast} {
    lassign [lindex [limit_checks max_slew $corner 0 $net_name] 0] pin limit worst
    if { $worst != "" && $worst > $limit * (1.0 - $margin / 100.0) } {
      return 0
    }
    if { [llength [limit_checks max_capacitance $corner 1 $net_name]] } {
      return 0
    }
  }
  return 1
}

# Registers and clock gates keep their masters here too (SETUP SIZES below
# gives the reasons); a register over a limit gets repeaters at its load
# pins instead. In R26 the sizing took u_reorder_buffer.survive_q[81][2]
# from SDFHx1 to SDFHx2, which routed its clock leaf net again.
set sequential [all_registers -cells]
foreach cell [get_cells *] {
  if { [string match ICG* [get_property $cell ref_name]] } {
    lappend sequential $cell
  }
}
set sequential_names {}
foreach cell $sequential {
  dict set sequential_names [get_full_name $cell] 1
}
set slew_margin [expr { [env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0 }]
set resized {}
dict for {inst_name net_name} $drivers {
  if { [dict exists $sequential_names $inst_name] } {
    continue
  }
  set inst [get_cells $inst_name]
  set original [get_property $inst ref_name]
  if { ![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $original -> family drive vt] } {
    lappend left [list slew $inst_name "no drive strengths for $original"]
    continue
  }
  set area [get_property [lindex [get_lib_cells */$original] 0] area]
  set candidates {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_} $name -> other] && $other == $family
      && ![get_property $cell dont_use] && [get_property $cell area] > $area } {
      dict set candidates $name [get_property $cell area]
    }
  }
  set best ""
  foreach {name cell_area} [lsort -stride 2 -index 1 -real $candidates] {
    replace_cell $inst_name $name
    set best $name
    if { [net_within_limits $net_name $slew_margin] } {
      break
    }
  }
  if { $best == "" } {
    # The net's load pins over the limit get repeaters below.
    continue
  }
  set worst ""
  foreach corner {slow fast} {
    set row [lindex [limit_checks max_slew $corner 0 $net_name] 0]
    if { $row != "" } {
      append worst " $corner [format %.1f [lindex $row 2]]"
    }
  }
  dict set resized $inst_name [list $original $best $worst]
  dict set changed [[sta::sta_to_db_inst $inst] getName] 1
  puts "ECO: $inst_name $original -> $best, worst slew on $net_name:$worst ps"
}

# SLEW LOADS
# A net that its driver's strongest size leaves over a slew limit gets a
# repeater before each load pin over the limit (SLEW REPEATERS below). R25
# left u_slice2/in_data[33] at 65.7 ps at FF against the slice view's 55 ps,
# its AOI21 driver already the strongest of its family. Their setup slack is
# read here, on the extracted parasitics.
set slew_loads {}
foreach net_name [lsort -unique [dict values $drivers]] {
  if { [net_within_limits $net_name $slew_margin] } {
    continue
  }
  foreach corner {slow fast} {
    foreach row [limit_checks max_slew $corner 1 $net_name] {
      set pin [get_pins -quiet [lindex $row 0]]
      if { $pin == "" || [get_property $pin direction] != "input" || [dict exists $slew_loads [get_full_name $pin]] } {
        continue
      }
      dict set slew_loads [get_full_name $pin] [list $net_name [through_slack $pin max slow] [lindex $row 2] $corner]
    }
  }
}
puts "ECO: [dict size $slew_loads] load pins over a slew limit after the driver sizes"

# SETUP SIZES
# Setup misses at the slow corner are repaired by sizing, threshold voltage
# swaps and pin swaps only: no buffer is added, cloned or removed, so every
# net keeps its extracted parasitics, which the repair reads; every cell
# whose master changed is moved and rerouted like the others below.
# On R16's routed top the same repair against placement estimates saw no
# miss on the worst path (+41.4 ps at u_slice2/in_data[178], where the
# extracted slack is -83.0 ps), and its buffer removal stops the program on
# extracted parasitics. ECO_SETUP_ITERATIONS bounds its run time.
set setup_iterations [expr { [env_var_exists_and_non_empty ECO_SETUP_ITERATIONS] ?
  $::env(ECO_SETUP_ITERATIONS) : 300 }]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# No pin swaps, and registers and clock gates keep their masters: either
# change takes a net's pins to other shapes, so that the net is routed again
# below. In R21 four pin swaps among the 62 loads of the select net of
# place9729 had that net routed again, and its wire delay to the worst
# path's next gate rose from 81 to 103 ps; registers sized up for setup had
# 16 leaf nets of the register clock tree routed again.
puts "ECO: [llength $sequential] registers and clock gates keep their masters"
# The sizing aims 5 ps above zero, for the nets that it has routed again: R24
# ended at +0.02 ps on the kept wires and at -2.3 ps (two endpoints) after.
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set sized {}
if { [llength $setup_ends] } {
  set_dont_touch $sequential
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
    -max_iterations $setup_iterations -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_touch $sequential
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters_before $name] && [dict exists $resized $name] == 0
      && [dict get $masters_before $name] != [[$inst getMaster] getName] } {
      dict set sized $name [list [dict get $masters_before $name] [[$inst getMaster] getName]]
      dict set changed $name 1
    }
  }
  puts "ECO: [dict size $sized] cells sized for setup"
}

# The hold endpoints are read after the setup sizes, which speed up paths
# that hold also binds: in R20 they were read before, and a threshold
# voltage swap of _37622_ for setup left u_reorder_buffer.beat_copy_q[0][64]
# at -6.3 ps at the fast corner, the one hold miss after that ECO. They are
# read at every corner: in R24 the sizing sped up the skid-to-beat paths,
# whose capture clock comes 127 ps later at SS, and five of them failed hold
# at SS alone (-4.3 ps) while the fast corner stood at +3.3 ps.
set hold_ends [endpoint_slacks min all $reroute_reach]
puts "ECO: [llength $hold_ends] hold endpoints within $reroute_reach ps of failing"

# The setup slack of the paths that each group of PORT REGISTER GROUPS
# launches, at the slow corner, and the hold slack of those that it
# captures, at every corner, read after the setup sizes on the extracted
# parasitics (PORT REGISTER CLOCKS below).
dict for {driver_name group} $clock_groups {
  set cells [lmap pin [lindex $group 2] { get_cells -of_objects [get_pins $pin] }]
  dict set clock_groups $driver_name [concat $group [list [pin_slack $cells max slow -from] [pin_slack $cells min all]]]
}

# HOLD DELAY CELLS
# Each failing endpoint gets one delay cell, the smallest that brings it to
# the flow's hold margin (HOLD_SLACK_MARGIN) while the setup slack of the
# paths that it delays stays at 20 ps or more at the slow corner. The cell
# goes before the endpoint's pin if that pin's setup allows; otherwise before
# an input pin of its worst hold path, nearest the endpoint first, where the
# setup through that pin allows and whose net has at most four loads (so that
# no high-fanout net loses its wires). At the rasterizer's beat registers the
# setup path and the hold path meet only at the last gate (R22). The HB
# cells are kept from repair by the platform's don't-use list, but here each
# drives a single pin. A new net has no extracted parasitics, so each cell
# is judged by the change in slack that it makes under placement estimates,
# added to the extracted slack.
set hold_target [expr { [env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
set setup_floor 20.0
set branch_loads 4
# The smallest delay cell costs about this much setup at the slow corner, so
# a pin with less slack than the floor and this is not tried.
set setup_reach 20.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set inserted {}

# Candidate pins of each endpoint with their extracted setup slack: the
# endpoint's pin, then, if that pin's setup does not leave room for a delay
# cell, the data inputs of its worst hold path, from the
# endpoint back to the startpoint.
proc hold_candidates { end } {
  global branch_loads sequential_names setup_floor setup_reach
  set candidates [list [list $end [pin_slack $end max slow]]]
  if { [lindex $candidates 0 1] >= $setup_floor + $setup_reach } {
    return $candidates
  }
  set path ""
  foreach candidate_path [find_timing_paths -to $end -path_delay min -group_path_count 1 \
    -endpoint_path_count 1] {
    if { $path == "" || [get_property $candidate_path slack] < [get_property $path slack] } {
      set path $candidate_path
    }
  }
  if { $path == "" } {
    return $candidates
  }
  # A new search frees the paths of the last one, so the pins are read first.
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if { $pin == $end || [get_property $pin is_port] || [get_property $pin direction] != "input" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if { [dict exists $sequential_names [get_full_name $inst]]
      || [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { [llength [get_pins -of_objects $net -filter "direction == input"]] > $branch_loads } {
      continue
    }
    lappend candidates [list $pin [through_slack $pin max slow]]
  }
  return $candidates
}

set extracted {}
foreach end $hold_ends {
  lassign $end pin hold
  dict set extracted [get_full_name $pin] [list $hold [hold_candidates $pin]]
}
if { [llength $hold_ends] } {
  estimate_parasitics -placement
}

# Tries the delay cells before load_pin, smallest first; returns the chosen
# cell with its predicted hold at end and setup through load_pin, or "".
proc try_delay_cells { name end load_pin hold setup } {
  global delay_cells dbu setup_floor hold_target
  set estimated_hold [pin_slack $end min all]
  set estimated_setup [through_slack $load_pin max slow]
  # A cell goes at its load's origin, but at a hardened block's pin itself:
  # in R26's first ECO the cells for slice pins went to the slices' lower
  # left corners, up to 100 um from the pins (predicted hold +99 ps).
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load_pin]]
  if { [[$load_inst getMaster] isBlock] } {
    set box [[sta::sta_to_db_pin $load_pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } else {
    lassign [$load_inst getLocation] x y
  }
  set chosen ""
  foreach cell $delay_cells {
    if { $chosen == "" && [get_cells -quiet $name] == "" } {
      # insert_buffer appends a number to both names, so they are set again.
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] \
        -load_pins [list $load_pin] -buffer_name $name -net_name ${name}_net \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]]
      $buffer rename $name
      [[$buffer findITerm Y] getNet] rename ${name}_net
    } else {
      replace_cell $name $cell
    }
    estimate_parasitics -placement
    set predicted_hold [expr { $hold + [pin_slack $end min all] - $estimated_hold }]
    set predicted_setup [expr { $setup + [through_slack $load_pin max slow] - $estimated_setup }]
    if { $predicted_setup < $setup_floor } {
      # A cell put back by replace_cell leaves the estimates inconsistent
      # until they are made again: the next insert_buffer stopped on
      # EST-0104 in R23.
      if { $chosen != "" } {
        replace_cell $name [lindex $chosen 0]
        estimate_parasitics -placement
      }
      break
    }
    set chosen [list $cell $predicted_hold $predicted_setup]
    if { $predicted_hold >= $hold_target } {
      break
    }
  }
  if { $chosen == "" } {
    remove_buffers [get_cells $name]
    estimate_parasitics -placement
  }
  return $chosen
}

set index 0
foreach end $hold_ends {
  set pin [lindex $end 0]
  set pin_name [get_full_name $pin]
  lassign [dict get $extracted $pin_name] hold candidates
  if { [get_property $pin is_port] } {
    lappend left [list hold $pin_name "a port"]
    continue
  }
  set name eco_hold_$index
  set result ""
  set best_setup -1e30
  foreach candidate $candidates {
    lassign $candidate load_pin setup
    if { $setup > $best_setup } {
      set best_setup $setup
    }
    if { $setup < $setup_floor + $setup_reach } {
      continue
    }
    set result [try_delay_cells $name $pin $load_pin $hold $setup]
    if { $result != "" } {
      break
    }
  }
  if { $result == "" } {
    lappend left [list hold $pin_name "a delay cell costs too much setup (best [format %.1f $best_setup] ps\
      at [llength $candidates] pins)"]
    continue
  }
  lassign $result chosen chosen_hold chosen_setup
  dict set inserted $name [list $chosen $pin_name [format %.1f $hold] [get_full_name $load_pin]]
  dict set changed $name 1
  incr index
  puts [format "ECO: %s %s before %s for %s, hold %.1f ps, predicted %.1f ps, setup %.1f ps" \
    $name $chosen [get_full_name $load_pin] $pin_name $hold $chosen_hold $chosen_setup]
}

# SLEW REPEATERS
# Each load pin of SLEW LOADS on a net of at most branch_loads loads gets a
# buffer placed at the pin, so that the long wire ends at the buffer's
# input, whose limit is the library's, and the pin is driven over a short
# wire. Like a delay cell, the buffer is judged by the change in setup
# slack through the pin that it makes under placement estimates, added to
# the extracted slack, and kept only if that stays at the setup floor or
# more.
set repeater_cell BUFx4_ASAP7_75t_L
set repeaters {}
if { [dict size $slew_loads] } {
  estimate_parasitics -placement
}
set index 0
dict for {pin_name entry} $slew_loads {
  lassign $entry net_name setup slew corner
  set pin [get_pins $pin_name]
  set loads [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
  if { $loads > $branch_loads } {
    lappend left [list slew $pin_name [format "%.1f ps at %s; %d loads on %s, too many for a repeater a pin" \
      $slew $corner $loads $net_name]]
    continue
  }
  if { $setup < $setup_floor + $setup_reach } {
    lappend left [list slew $pin_name [format "%.1f ps at %s; a repeater costs too much setup (%.1f ps)" $slew $corner $setup]]
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set name eco_slew_$index
  set estimated_setup [through_slack $pin max slow]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$repeater_cell] 0] \
    -load_pins [list $pin] -buffer_name $name -net_name ${name}_net -location [list $x $y]]]
  $buffer rename $name
  [[$buffer findITerm Y] getNet] rename ${name}_net
  estimate_parasitics -placement
  set predicted_setup [expr { $setup + [through_slack $pin max slow] - $estimated_setup }]
  if { $predicted_setup < $setup_floor } {
    remove_buffers [get_cells $name]
    estimate_parasitics -placement
    lappend left [list slew $pin_name [format "%.1f ps at %s; a repeater would leave %.1f ps of setup" $slew $corner $predicted_setup]]
    continue
  }
  dict set repeaters $name [list $repeater_cell $pin_name $slew $corner]
  dict set changed $name 1
  incr index
  puts [format "ECO: %s %s before %s (%.1f ps at %s), setup %.1f ps, predicted %.1f ps" \
    $name $repeater_cell $pin_name $slew $corner $setup $predicted_setup]
}

# PORT REGISTER CLOCKS
# Each group of PORT REGISTER GROUPS gets delay buffers, up to three, before
# its driver's clock input, until its registers come within port_aim of the
# limit at every corner; each is the first of clock_delay_cells that fits.
# A buffer is kept only if no register of the group
# then comes later than that, the paths that the group launches keep the
# setup margin of the sizing at the slow corner, and those that it captures
# keep the hold margin at every corner, each judged by the clock shift that
# placement estimates give, taken off the extracted slack. The buffers are
# made in the database, as the tree step makes its delay buffers, so that
# one can be taken out again.
#
# This repair runs only with ECO_PORT_CLOCKS set. On R26's route it made
# setup worse at the very registers that it mends, through the clock net
# that they share: without it the ECO ended at -32.0 ps at SS; with one
# BUFx2 before u_cell_clone24 alone at -35.8 ps, that clone's register no
# longer among the misses but the registers of the other beat clones on
# clknet_leaf_9, which was routed again, 7 to 10 ps worse; with that
# buffer and five clones moved to other leaves of the gates' tree at
# -38.8 ps and 20 port registers over the limit instead of 4
# (runs/R27_eco_route.rst). The estimates judge each group alone and do
# not see the shared net routed again.
set port_aim 15e-12
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_delays {}
if { ![env_flag ECO_PORT_CLOCKS] } {
  dict for {driver_name group} $clock_groups {
    lappend left [list port_skew $driver_name "early; the clock repair runs only with ECO_PORT_CLOCKS"]
  }
  set clock_groups {}
}

proc clock_times { pin_name clock } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] $clock]
}

if { [dict size $clock_groups] } {
  estimate_parasitics -placement
}
set index 0
dict for {driver_name group} $clock_groups {
  lassign $group clock input_name pins low high setup hold
  set limit [expr { [dict get $port_limits $clock] - $port_aim }]
  set iterm [sta::sta_to_db_pin [get_pins $input_name]]
  set base [clock_times [lindex $pins 0] $clock]
  set added 0
  set reason ""
  while { $added < 3 } {
    set name eco_clock_$index
    set kept_cell ""
    foreach cell $clock_delay_cells {
      set upstream [$iterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $delayed
      $iterm disconnect
      $iterm connect $delayed
      estimate_parasitics -placement
      set now [clock_times [lindex $pins 0] $clock]
      set late 0
      set within 1
      set shift_max 0.0
      set latest -1e30
      dict for {corner time} $now {
        set shift [expr { $time - [dict get $base $corner] }]
        set shift_max [expr { max($shift_max, $shift) }]
        set latest [expr { max($latest, [dict get $high $corner] + $shift) }]
        set late [expr { $late || [dict get $high $corner] + $shift > $limit }]
        set within [expr { $within && [dict get $low $corner] + $shift >= -$limit }]
      }
      set predicted_setup [expr { $setup - ([dict get $now slow] - [dict get $base slow]) * 1e12 }]
      set predicted_hold [expr { $hold - $shift_max * 1e12 }]
      if { !$late && $predicted_setup >= $setup_margin && $predicted_hold >= $hold_target } {
        set kept_cell $cell
        break
      }
      $iterm disconnect
      $iterm connect $upstream
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      append reason [format "%s%s would leave its registers up to %.1f ps late at some corner, setup %.1f ps, hold %.1f ps" \
        [expr { $reason == "" ? "" : "; " }] $cell [expr { $latest * 1e12 }] $predicted_setup $predicted_hold]
    }
    if { $kept_cell == "" } {
      break
    }
    dict set clock_delays $name [list $kept_cell $input_name \
      [format %.1f [expr { ([dict get $low slow] + [dict get $now slow] - [dict get $base slow]) * 1e12 }]] \
      [format %.1f $predicted_setup] [format %.1f $predicted_hold]]
    dict set changed $name 1
    incr index
    incr added
    puts [format "ECO: %s %s before %s (%d registers, earliest %.1f ps at SS, predicted %.1f ps), setup %.1f ps, hold %.1f ps" \
      $name $kept_cell $input_name [llength $pins] [expr { [dict get $low slow] * 1e12 }] \
      [expr { ([dict get $low slow] + [dict get $now slow] - [dict get $base slow]) * 1e12 }] $predicted_setup $predicted_hold]
    if { $within } {
      break
    }
  }
  if { !$added } {
    lappend left [list port_skew $driver_name $reason]
  }
}

# SHAPES
# A master's outline, pin shapes and routing obstructions; two masters with
# the same shapes (the threshold voltage flavours of one cell) need no new placement
# or wires.
proc master_shapes { master } {
  set shapes [list [list size [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [box_shape $box]]
      }
    }
  }
  # Implant obstructions, which name the threshold voltage, are no routing
  # obstacle.
  foreach box [$master getObstructions] {
    if { [$box isVia] || [[$box getTechLayer] getType] in {ROUTING CUT} } {
      lappend shapes [list obstruction [box_shape $box]]
    }
  }
  return [lsort $shapes]
}

proc box_shape { box } {
  if { [$box isVia] } {
    set layer [[$box getTechVia] getName]
  } else {
    set layer [[$box getTechLayer] getName]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc same_shapes { first second } {
  global shape_cache
  if { ![dict exists $shape_cache $first $second] } {
    set db [ord::get_db]
    dict set shape_cache $first $second [expr { [master_shapes [$db findMaster $first]]
      == [master_shapes [$db findMaster $second]] }]
  }
  return [dict get $shape_cache $first $second]
}

set shape_cache {}
set reshaped {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $snapshot $name] } {
    dict set reshaped $name 1
    continue
  }
  set master [lindex [dict get $snapshot $name] 0]
  if { $master != [[$inst getMaster] getName] } {
    if { [same_shapes $master [[$inst getMaster] getName]] } {
      incr swapped
    } else {
      dict set reshaped $name 1
    }
  }
}

# PLACEMENT
# Only the new cells and those whose outline or pins changed move: every
# other placed cell is LOCKED while they are legalized, and PLACED again
# after.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $reshaped [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES
# A net loses its wires, and is routed again by the incremental global
# route and the detailed router, if a cell on it is new, moved or changed
# the shape of its pins, or if one of its pins changed net (a buffer put
# before it, or a pin swap of the resizer).

proc add_signal_net { net } {
  global rerouted
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set rerouted [$net getName] $net
  }
}

set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $snapshot $name] } {
    lassign [dict get $snapshot $name] master location orient pins
    if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
      dict set reshaped $name 1
    }
    if { ![dict exists $reshaped $name] } {
      set now [cell_pins $inst]
      foreach pin [lsort -unique [concat [dict keys $now] [dict keys $pins]]] {
        set net_name [expr { [dict exists $now $pin] ? [dict get $now $pin] : "" }]
        set old_net [expr { [dict exists $pins $pin] ? [dict get $pins $pin] : "" }]
        if { $net_name != $old_net } {
          foreach other [list $net_name $old_net] {
            if { $other != "" } {
              add_signal_net [$block findNet $other]
            }
          }
        }
      }
      continue
    }
  }
  if { [dict exists $reshaped $name] } {
    foreach iterm [$inst getITerms] {
      add_signal_net [$iterm getNet]
    }
  }
}
puts "ECO: [dict size $changed] cells changed, [dict size $reshaped] of them new, moved or of\
  another outline or pins, $swapped swapped in threshold voltage alone;\
  [dict size $rerouted] nets lose their wires"
destroy_wires [dict values $rerouted]
global_route -end_incremental -allow_congestion

# Every other net keeps its wires, which the detailed router routes around.
# Until R19 every signal net lost its wires here and was routed again from
# its guides, because routing over the kept wires had broken the router
# (958,439 violations a third of the way through its first pass on R16's
# top with 1,221 changed nets); that session had extracted before its edits,
# which had stripped the kept wires of their minimum-area patches (INPUT
# above). The full reroute cost about 50 ps of the setup that the sizing
# had recovered (runs/R18_post_route_eco.rst).

# The record of the repair, for the route (eco_route.tcl), which a resumed
# session also reads.
set rerouted_names [lsort [dict keys $rerouted]]
set route_remedy none
set stuck_pins {}
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
