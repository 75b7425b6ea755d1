set failures 0
set messages {}
proc fail { message } {
  incr ::failures
  lappend ::messages $message
  puts "FAIL: $message"
}
proc pass { message } {
  puts "ok:   $message"
}

# With CHECK_CASE the case edits the database in the session, and the check
# must then fail with the text on the case's expect line.
proc finish {} {
  puts "$::failures failures"
  if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
    set file [open $::env(CHECK_CASE)]
    set expect ""
    regexp -line {^# expect: (.*)$} [read $file] -> expect
    close $file
    set name [file tail $::env(CHECK_CASE)]
    foreach message $::messages {
      if { $expect != "" && [string first $expect $message] == 0 } {
        puts "$name: the $::check_label failed as expected"
        exit 0
      }
    }
    puts "$name: the $::check_label did not fail with '$expect'"
    exit 1
  }
  exit [expr { $::failures > 0 }]
}

proc read_check_database {} {
  if { ![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] } {
    fail "CHECK_ODB is not set or not readable"
    finish
  }
  read_db $::env(CHECK_ODB)
}

proc apply_check_case {} {
  if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
    puts "Applying $::env(CHECK_CASE)"
    uplevel #0 [list source $::env(CHECK_CASE)]
  }
}
