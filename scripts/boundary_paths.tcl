source [file join [file dirname [info script]] flat_design.tcl]

# SLICE PINS
# Every data pin of the four slices, clock pins left out. Each pin's worst
# path through it is listed with its slack, setup at the slow corner and
# hold at the fast one. Supply pins carry no timing and are left out too:
# the top's netlist connects them on the slices' views, and the flat
# netlist's slice modules have none (in R15 the comparison stopped on
# u_slice0/VDD, found in one session only).
set side [expr { $::flat_corner == "slow" ? "max" : "min" }]
set rows {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    if { [regexp {/(clk|VDD|VSS)$} $name] } {
      continue
    }
    set direction [get_property $pin direction]
    set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
    if { $path == "" && $direction == "input" } {
      set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    }
    if { $path == "" } {
      lappend rows [list $direction $name untimed]
      continue
    }
    lappend rows [list $direction $name [flat_ps [get_property $path slack]]]
  }
}
if { ![llength $rows] } {
  flat_abort "no slice pins found"
}
set file [open [flat_report boundary_$::flat_level.txt] w]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "[llength $rows] slice pins in [flat_report boundary_$::flat_level.txt]"
flat_finish
