# STANDALONE SDC
# One level, mode and corner a session. The SDC is read as sign-off reads it,
# and written again with every at_mean_arrival reference pin resolved into a
# plain number, so that it needs no sign-off installation.
set corner $::env(VIEW_CORNER)
set sdc_file $::env(VIEW_SDC)
set lib_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set libraries {}
foreach lib_file [concat $::env($lib_list) $::env(VIEW_MACRO_LIBS)] {
  set copy [file join $::env(VIEW_LIBRARY_COPIES) [file tail $lib_file]]
  lappend libraries [expr { [file exists $copy] ? $copy : $lib_file }]
}
suppress_message STA 1212
foreach lib_file $libraries {
  read_liberty $lib_file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The check sessions in sta read the same libraries.
set list_file [open $::env(VIEW_LIBRARY_LIST) w]
puts $list_file [join $libraries \n]
close $list_file

# SDC COMMANDS
# Comments and blank lines are kept in order with the commands between them.
set input [open $sdc_file]
set items {}
set command ""
foreach line [split [string trimright [read $input] \n] \n] {
  if { $command == "" && [regexp {^\s*(#.*)?$} $line] } {
    lappend items [list text $line]
    continue
  }
  append command $line
  if { [info complete $command] } {
    lappend items [list command $command]
    set command ""
  } else {
    append command \n
  }
}
close $input
if { $command != "" } {
  error "$sdc_file ends inside a command"
}

# READ AS SIGN-OFF READS IT
set ::clock_tree_built 1
set resolved {}
foreach item $items {
  lassign $item kind text
  if { $kind != "command" } {
    continue
  }
  uplevel #0 $text
  if { [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock] } {
    set words [set ::$name]
    if { [llength $words] != 4 || [lindex $words 0] != "-clock" || [lindex $words 2] != "-reference_pin" } {
      error "at_mean_arrival $clock gave '$words': the clock tree is not built or not propagated"
    }
    dict set resolved $name [list clock $clock pin [lindex $words 3]]
  }
}
set_propagated_clock [all_clocks]
if { ![dict size $resolved] } {
  error "$sdc_file calls at_mean_arrival nowhere"
}
source [file join [file dirname [info script]] handoff_slacks.tcl]
write_slack_figures $::env(VIEW_FIGURES)

# REFERENCE ARRIVALS
# A reference pin counts from the clock's rising edge at that pin: the late
# arrival for -max and the early one for -min, on inputs and outputs alike,
# and with no reconvergence credit.
dict for {name entry} $resolved {
  set pin [dict get $entry pin]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_property [lindex $clocks 0] name] != [dict get $entry clock] } {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks, expected [dict get $entry clock] alone"
  }
  dict set resolved $name name [get_full_name $pin]
  dict set resolved $name max [get_property $pin arrival_max_rise]
  dict set resolved $name min [get_property $pin arrival_min_rise]
  puts [format "%s resolves to %s, late %.3f ps, early %.3f ps" [dict get $entry clock] \
    [get_full_name $pin] [dict get $resolved $name max] [dict get $resolved $name min]]
}

# WRITE
set output [open $::env(VIEW_OUTPUT) w]
set sdc_name [file tail $sdc_file]
puts $output "# Written by scripts/handoff_sdc.tcl from constraints/$sdc_name, resolved on the final"
puts $output "# layout of run $::env(VIEW_RUN) at [string toupper $corner] with its extracted parasitics. Times in ps and"
puts $output "# loads in fF, as in the ASAP7 libraries."
set propagated 0
set output_groups {}
set bounds {}
foreach item $items {
  lassign $item kind text
  if { $kind == "text" } {
    puts $output $text
    continue
  }
  if { [regexp {^source\s+\S*/sdc\.tcl$} $text] } {
    continue
  }
  if { [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock] } {
    set entry [dict get $resolved $name]
    if { !$propagated } {
      puts $output "# The port delays below include the clock tree's latency, so the clocks"
      puts $output "# are propagated."
      puts $output "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    puts $output "# Budgets on $clock count from its mean register clock arrival, taken at the"
    puts $output "# register nearest the mean, [dict get $entry name],"
    puts $output [format "# which %s reaches %.3f ps late and %.3f ps early with the derates above." \
      $clock [dict get $entry max] [dict get $entry min]]
    puts $output "# A -max delay adds the late arrival to an input budget or takes it from an"
    puts $output "# output budget, and a -min delay the early one."
    continue
  }
  if { [regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> command name rest] } {
    if { ![dict exists $resolved $name] } {
      error "\$$name is not from at_mean_arrival: $text"
    }
    if { ![regexp {^(.*?)-(max|min)\s+(-?[0-9]+(?:\.[0-9]+)?)(\s.*)$} $rest -> before side budget after] } {
      error "a port budget needs -max or -min with a number: $text"
    }
    set entry [dict get $resolved $name]
    set arrival [dict get $entry $side]
    if { $command == "set_input_delay" } {
      set delay [expr { $budget + $arrival }]
      set sign +
    } else {
      set delay [expr { $budget - $arrival }]
      set sign -
    }
    puts $output [format "# %s %s %.3f" $budget $sign $arrival]
    puts $output [format "%s -clock %s %s-%s %.3f%s" $command [dict get $entry clock] $before $side $delay $after]
    if { $command == "set_output_delay" && [list $name [string trim $after]] ni $output_groups } {
      lappend output_groups [list $name [string trim $after]]
    }
    continue
  }
  if { [regexp {^set_(max|min)_delay\s+(-?[0-9]+(?:\.[0-9]+)?)\s+(.*)$} $text -> side bound rest] && \
       [regexp {(^|\s)-ignore_clock_latency(\s|$)} $rest] } {
    lappend bounds [list $side $bound $rest]
  }
  set uses [format {\$\{?(%s)\M} [join [dict keys $resolved] |]]
  if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|/opt/signoff} $text] || \
       [regexp $uses $text] } {
    error "left unresolved: $text"
  }
  puts $output $text
}

# A bound that ignores clock latency leaves out the reference register's
# arrival from an output delay, but not a plain number that holds it.
if { [llength $bounds] && [llength $output_groups] } {
  puts $output ""
  puts $output "# BOUNDS AT OUTPUTS"
  puts $output "# The bounds above that ignore clock latency counted the original output"
  puts $output "# budgets without the reference register's arrival. The output delays here"
  puts $output "# hold that arrival, so each bound is moved by it at those outputs."
}
foreach bound $bounds {
  lassign $bound side value rest
  set to_clock ""
  if { [regexp {^(.*?)\s*-to\s+\[get_clocks\s+\{?([^\]\s\}]+)\}?\](.*)$} $rest -> head to_clock tail] } {
    set rest "$head$tail"
  }
  if { [regexp {(^|\s)-(to|rise_to|fall_to)\s} $rest] } {
    error "a bound that ignores clock latency ends on objects other than a clock: set_${side}_delay $value $rest"
  }
  foreach group $output_groups {
    lassign $group name objects
    set entry [dict get $resolved $name]
    if { $to_clock != "" && $to_clock != [dict get $entry clock] } {
      continue
    }
    set arrival [dict get $entry $side]
    puts $output [format "# %s - %.3f" $value $arrival]
    puts $output [format "set_%s_delay %.3f %s -to %s" $side [expr { $value - $arrival }] [string trim $rest] $objects]
  }
}
close $output
puts "Wrote $::env(VIEW_OUTPUT)"
