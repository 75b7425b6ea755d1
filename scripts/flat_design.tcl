if { [info exists ::flat_loaded] } {
  return
}
set ::flat_failures 0
set ::flat_root [file dirname [file dirname [file normalize [info script]]]]

proc flat_fail { message } {
  incr ::flat_failures
  puts "FAIL: $message"
}

proc flat_pass { message } {
  puts "ok:   $message"
}

# A session that can't read its inputs stops here and fails.
proc flat_abort { message } {
  puts "FAIL: $message"
  exit 1
}

proc flat_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    flat_abort "$name is not set"
  }
  return $::env($name)
}

proc flat_file { name } {
  set path [flat_env $name]
  if { ![file readable $path] || [file size $path] == 0 } {
    flat_abort "$name: $path is missing or empty"
  }
  return $path
}

proc flat_report { name } {
  return [file join $::flat_reports "$::flat_mode\_$::flat_corner\_$name"]
}

proc flat_ps { value } {
  return [format "%.1f" $value]
}

# Each check script calls this. In a session that runs several checks the
# driver sets flat_batch and calls it once at the end.
proc flat_finish {} {
  if { [info exists ::flat_batch] } {
    return
  }
  puts "$::flat_failures failures"
  exit [expr { $::flat_failures > 0 }]
}

proc flat_string { command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    flat_abort "$command: $message"
  }
  return $text
}

# Loads of the net of a driver pin, or of a port's net of the same name.
proc flat_loads { name } {
  set pin [get_pins -quiet $name]
  if { $pin != "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] != "" } {
    set net [get_nets -quiet $name]
  } else {
    flat_abort "driver $name not found"
  }
  if { $net == "" || $net == "NULL" } {
    return 0
  }
  set count 0
  foreach load [get_pins -quiet -of_objects $net] {
    if { [get_property $load direction] == "input" } {
      incr count
    }
  }
  return $count
}

# Copies a Liberty file without the conditional GCLK arcs of its clock gates
# (cells ICG*), which are falling arcs only.
proc flat_copy_without_gate_conditions { source target } {
  set input [open $source]
  set output [open $target w]
  set in_gate 0
  set block {}
  set depth 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*(\S+?)\s*\)} $line -> cell] } {
      set in_gate [string match ICG* $cell]
    }
    if { $in_gate && $depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
      set block [list $line]
      set depth 1
      continue
    }
    if { $depth > 0 } {
      lappend block $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 } {
        set text [join $block "\n"]
        if { ![regexp {\mwhen\s*:} $text] || ![regexp {timing_type\s*:\s*combinational_fall\s*;} $text] } {
          puts $output $text
        }
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

proc flat_level_of { name } {
  if { [regexp {^(u_slice\d+)/} $name -> slice] } {
    return $slice
  }
  return top
}

proc flat_clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return $names
}

# Clock pins that clk reaches: every register, and both clock pins of every
# SRAM, since the write clock launches nothing and is no register pin.
proc flat_clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if { "clk" in [flat_clock_names $pin] } {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach name {rclk wclk} {
      set pin [get_pins [get_full_name $cell]/$name]
      if { "clk" ni [flat_clock_names $pin] } {
        flat_abort "clk does not reach [get_full_name $pin]"
      }
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}

set ::flat_mode [flat_env FLAT_MODE]
set ::flat_corner [flat_env FLAT_CORNER]
set ::flat_reports [flat_env FLAT_REPORTS]
file mkdir $::flat_reports
if { $::flat_mode ni {func shift} } {
  flat_abort "FLAT_MODE is $::flat_mode, expected func or shift"
}
set corner_tags [dict create slow {SS ss} fast {FF ff}]
if { ![dict exists $corner_tags $::flat_corner] } {
  flat_abort "FLAT_CORNER is $::flat_corner, expected slow or fast"
}
lassign [dict get $corner_tags $::flat_corner] kit_tag view_tag
# The slice alone (FLAT_LEVEL depth_slice) is timed the same way, to compare
# the session with the slice's own sign-off figures.
set ::flat_level depth_arbiter
if { [info exists ::env(FLAT_LEVEL)] && $::env(FLAT_LEVEL) != "" } {
  set ::flat_level $::env(FLAT_LEVEL)
}
# The top with the slices as their Liberty views (FLAT_LEVEL views) is the
# top's own sign-off view, for comparison with flat timing at the boundary.
if { $::flat_level ni {depth_arbiter depth_slice views} } {
  flat_abort "FLAT_LEVEL is $::flat_level, expected depth_arbiter, depth_slice or views"
}
set ::flat_design [expr { $::flat_level == "views" ? "depth_arbiter" : $::flat_level }]
puts "Flat timing of $::flat_level, mode $::flat_mode, corner $::flat_corner"

# LIBRARIES
# The platform's WC and BC lists for LVT, RVT and SLVT. A standard cell
# library goes first, so that the session's units are ps and fF.
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${kit_tag}_nldm_211120.lib.gz INVBUF_${vt}_${kit_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${kit_tag}_nldm_211120.lib.gz SEQ_${vt}_${kit_tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${kit_tag}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib
lappend libraries $::flat_root/views/thermal_droop_sensor_$view_tag.lib
if { $::flat_level == "views" } {
  lappend libraries [file join [flat_env FLAT_SLICE_VIEWS] depth_slice_$view_tag.lib]
}

# CLOCK GATES IN SHIFT
# With test_mode held at 1 by case analysis, OpenSTA takes the kit ICG's
# conditional GCLK arcs, which only fall, and no rising edge passes the gate,
# so the registers behind it go untimed in shift. The session therefore reads
# copies of the SEQ libraries in which the unconditional CLK to GCLK arc
# (rise and fall) is the only one.
set liberty_copies [file join $::flat_reports liberty]
file mkdir $liberty_copies
set copied {}
foreach library $libraries {
  if { [string match *_SEQ_* [file tail $library]] } {
    set copy [file join $liberty_copies [file tail $library]]
    flat_copy_without_gate_conditions $library $copy
    set library $copy
  }
  lappend copied $library
}
set libraries $copied

# Output-pin timing groups in the kit's SIMPLE libraries, harmless.
suppress_msg 1212
foreach library $libraries {
  if { ![file readable $library] } {
    flat_abort "library $library is missing"
  }
  if { [catch { read_liberty $library } message] } {
    flat_abort "read_liberty $library: $message"
  }
}

# NETLISTS
set netlists {}
if { $::flat_level != "views" } {
  lappend netlists [flat_file FLAT_SLICE_NETLIST]
}
set slices {}
if { $::flat_level == "views" } {
  lappend netlists [flat_file FLAT_TOP_NETLIST]
} elseif { $::flat_level == "depth_arbiter" } {
  lappend netlists [flat_file FLAT_TOP_NETLIST]
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
}
foreach netlist $netlists {
  if { [catch { read_verilog $netlist } message] } {
    flat_abort "read_verilog $netlist: $message"
  }
}
if { [catch { link_design $::flat_design } message] } {
  flat_abort "link_design $::flat_design: $message"
}

foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if { [llength $cell] != 1 || [get_property $cell ref_name] != "depth_slice" || \
       ![get_property $cell is_hierarchical] } {
    flat_abort "$slice is not a linked depth_slice, so the slice netlist was not read"
  }
}
# Physical-only cells have no Liberty view and link as black boxes.
set missing {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  if { [get_property $cell liberty_cell] == "NULL" } {
    set master [get_property $cell ref_name]
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      lappend missing $master
    }
    continue
  }
  incr leaf_count
}
if { [llength $missing] > 0 } {
  flat_abort "no timing view for [lsort -unique $missing]"
}
puts "Linked $::flat_level with [llength $slices] slices, $leaf_count timed cells"

# PARASITICS
# One flat SPEF, in which each net that crosses a slice edge is one network
# (scripts/flat_spef.py).
set spef [flat_file FLAT_SPEF]
if { [catch { read_spef $spef } message] } {
  flat_abort "read_spef $spef: $message"
}
set annotation [flat_string { report_parasitic_annotation -report_unannotated }]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
     ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  flat_abort "parasitic annotation report not understood"
}
# Drivers without a network are allowed only where nothing is loaded, such as
# unused SRAM outputs and unused port bits.
set section ""
set loaded_without {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partially] } {
    set section [expr { $partially == "" ? "none" : "partial" }]
    continue
  }
  if { $section == "none" && [regexp {^ (\S+)$} $line -> name] && [flat_loads $name] > 0 } {
    lappend loaded_without $name
  }
}
if { $partial > 0 || [llength $loaded_without] > 0 } {
  flat_abort "parasitics miss [llength $loaded_without] loaded nets and part of $partial nets, for example [lrange $loaded_without 0 4]"
}
puts "Parasitics from $spef, $unannotated drivers without loads left out"

# CONSTRAINTS
# The tree is built, so the SDC's port budgets count from the mean arrival.
#
# The top's SDC counts them from the register nearest the mean clock
# arrival of the design's registers (at_mean_arrival of the sign-off helper
# that its first line sources). Flat, that mean took in the slices'
# registers, which come about 78 ps after the top's, and R25's flat timing
# counted the rasterizer's budgets from u_slice0/u_states.g_entry[3].data[19]
# at 531.7 ps where the top's sign-off counts them from a top register near
# 484 ps: two rast_data paths failed setup flat (-4.0 ps) that the top's
# sign-off passes. The top's sign-off and its Liberty views count from the
# top's own registers, so flat timing leaves the slices' registers out of
# that mean while the SDC is read, and counts every other figure, the flat
# insertion among them, over all registers.
set ::clock_tree_built 1
set sdc $::flat_root/constraints/$::flat_design\_$::flat_mode.sdc
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
set helper_line "source /opt/signoff/sdc.tcl\n"
if { [string first $helper_line $sdc_text] != 0 } {
  flat_abort "$sdc does not start with '[string trim $helper_line]'"
}
if { [catch { uplevel #0 [list source /opt/signoff/sdc.tcl] } message] } {
  flat_abort "source /opt/signoff/sdc.tcl: $message"
}
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies { { skip {} } } {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      if { ![regexp {^u_slice[0-9]+/} [sta::get_full_name $pin]] } {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
set sdc_status [catch { uplevel #0 [string range $sdc_text [string length $helper_line] end] } message]
rename ::clock_arrival::latencies {}
rename ::clock_arrival::all_latencies ::clock_arrival::latencies
if { $sdc_status } {
  flat_abort "source $sdc: $message"
}
set_propagated_clock [all_clocks]

if { [info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) != "" } {
  puts "Applying $::env(FLAT_CASE)"
  if { [catch { source $::env(FLAT_CASE) } message] } {
    flat_abort "$::env(FLAT_CASE): $message"
  }
}

# Every register must see a clock and every endpoint a constraint, or its
# paths would drop out of every figure below.
set unclocked [flat_string { check_setup -no_clock }]
if { [string trim $unclocked] != "" } {
  flat_abort "register clock pins without a clock:\n$unclocked"
}
set unconstrained [flat_string { check_setup -unconstrained_endpoints }]
if { [string trim $unconstrained] != "" } {
  flat_abort "[string trim $unconstrained]"
}
set ::flat_loaded 1
