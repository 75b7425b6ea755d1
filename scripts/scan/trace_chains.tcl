proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# TOKENS
proc tokenize { text } {
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  return [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text]
}

# NETLIST PARSER
# Nets are kept bit by bit, a bus bit as name[index]. Escaped names keep
# their backslash, so \a[3] stays apart from bit 3 of bus a.
set position 0
set tokens {}

proc next_token {} {
  global position tokens
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc peek_token {} {
  global position tokens
  return [lindex $tokens $position]
}

proc expect_token { wanted } {
  set token [next_token]
  if { $token ne $wanted } {
    fail "netlist parse: expected '$wanted', found '$token' at token $::position"
  }
}

proc parse_range {} {
  expect_token "\["
  set msb [next_token]
  expect_token ":"
  set lsb [next_token]
  expect_token "\]"
  return [list $msb $lsb]
}

proc range_bits { name msb lsb } {
  set bits {}
  set step [expr { $msb >= $lsb ? -1 : 1 }]
  for { set index $msb } { 1 } { incr index $step } {
    lappend bits "$name\[$index\]"
    if { $index == $lsb } {
      break
    }
  }
  return $bits
}

# An expression becomes a list of bits, most significant first.
proc parse_expression { module } {
  global widths
  set token [next_token]
  if { $token eq "\{" } {
    set bits {}
    while { 1 } {
      lappend bits {*}[parse_expression $module]
      set token [next_token]
      if { $token eq "\}" } {
        return $bits
      }
      if { $token ne "," } {
        fail "netlist parse: bad concatenation in $module near '$token'"
      }
    }
  }
  if { [regexp {^([0-9]+)'[sS]?([bBhHdDoO])(.*)$} $token -> size base digits] } {
    regsub -all _ [string tolower $digits] {} digits
    switch -- [string tolower $base] {
      b { set binary $digits }
      h { set binary [string map {0 0000 1 0001 2 0010 3 0011 4 0100 5 0101 6 0110 7 0111
                                   8 1000 9 1001 a 1010 b 1011 c 1100 d 1101 e 1110 f 1111
                                   x xxxx z zzzz} $digits] }
      o { set binary [string map {0 000 1 001 2 010 3 011 4 100 5 101 6 110 7 111 x xxx z zzz} $digits] }
      d { set binary [format %0${size}b $digits] }
    }
    set binary [string range [string repeat 0 $size]$binary end-[expr {$size - 1}] end]
    set bits {}
    foreach digit [split $binary {}] {
      lappend bits "const:$digit"
    }
    return $bits
  }
  if { ![regexp {^(\\\S+|[A-Za-z_])} $token] } {
    fail "netlist parse: unexpected '$token' in $module"
  }
  if { [peek_token] eq "\[" } {
    next_token
    set msb [next_token]
    if { [peek_token] eq ":" } {
      next_token
      set lsb [next_token]
      expect_token "\]"
      return [range_bits $token $msb $lsb]
    }
    expect_token "\]"
    return [list "$token\[$msb\]"]
  }
  if { [dict exists $widths $module $token] } {
    lassign [dict get $widths $module $token] msb lsb
    return [range_bits $token $msb $lsb]
  }
  return [list $token]
}

proc skip_statement {} {
  while { [next_token] ne ";" } {}
}

# Per module: widths of buses, port directions, and instances as
# {cell name {pin bits ...}}.
set widths [dict create]
set directions [dict create]
set instances [dict create]
set assigns [dict create]

proc parse_module {} {
  global widths directions instances assigns tokens position
  set module [next_token]
  dict set instances $module {}
  dict set assigns $module {}
  dict set directions $module {}
  skip_statement
  while { 1 } {
    set token [next_token]
    if { $token eq "" } {
      fail "netlist parse: $module has no endmodule"
    }
    switch -- $token {
      endmodule {
        return
      }
      input - output - inout - wire - tri - supply0 - supply1 {
        if { [peek_token] eq "wire" || [peek_token] eq "reg" } {
          next_token
        }
        set range {}
        if { [peek_token] eq "\[" } {
          set range [parse_range]
        }
        while { 1 } {
          set name [next_token]
          if { $range ne "" } {
            dict set widths $module $name $range
          }
          if { $token eq "input" || $token eq "output" || $token eq "inout" } {
            dict set directions $module $name $token
          }
          set separator [next_token]
          if { $separator eq ";" } {
            break
          }
          if { $separator ne "," } {
            fail "netlist parse: bad declaration in $module near '$separator'"
          }
        }
      }
      assign {
        set left [parse_expression $module]
        expect_token "="
        set right [parse_expression $module]
        expect_token ";"
        if { [llength $left] != [llength $right] } {
          fail "netlist parse: assign of unequal widths in $module"
        }
        foreach target $left source $right {
          dict lappend assigns $module $target $source
        }
      }
      default {
        set cell $token
        if { [peek_token] eq "#" } {
          fail "netlist parse: parameters on instance of $cell in $module"
        }
        set name [next_token]
        expect_token "("
        set pins {}
        if { [peek_token] ne ")" } {
          while { 1 } {
            expect_token "."
            set pin [next_token]
            expect_token "("
            set bits {}
            if { [peek_token] ne ")" } {
              set bits [parse_expression $module]
            }
            expect_token ")"
            lappend pins $pin $bits
            set separator [next_token]
            if { $separator eq ")" } {
              break
            }
            if { $separator ne "," } {
              fail "netlist parse: bad connection list of $name in $module"
            }
          }
        } else {
          next_token
        }
        expect_token ";"
        dict lappend instances $module [list $cell $name $pins]
      }
    }
  }
}

# PINS AND DRIVERS
set std_outputs {Y QN Q GCLK H L CON SN}

# Bits of a port, most significant first
proc pin_bit_names { module pin } {
  global widths
  if { [dict exists $widths $module $pin] } {
    lassign [dict get $widths $module $pin] msb lsb
    return [range_bits $pin $msb $lsb]
  }
  return [list $pin]
}

proc index_module { module } {
  global instances directions std_outputs drivers
  set driver_map [dict create]
  foreach {port direction} [dict get $directions $module] {
    if { $direction eq "input" } {
      foreach bit [pin_bit_names $module $port] {
        dict lappend driver_map $bit [list port $bit]
      }
    }
  }
  foreach instance [dict get $instances $module] {
    lassign $instance cell name pins
    set hierarchical [dict exists $instances $cell]
    foreach {pin bits} $pins {
      if { $hierarchical } {
        if { [dict get $directions $cell $pin] ne "output" } {
          continue
        }
        set pin_bits [pin_bit_names $cell $pin]
        if { [llength $pin_bits] != [llength $bits] } {
          fail "$module/$name: pin $pin has [llength $bits] bits, $cell has [llength $pin_bits]"
        }
        foreach bit $bits pin_bit $pin_bits {
          dict lappend driver_map $bit [list block $name $cell $pin_bit]
        }
      } elseif { [regexp {_ASAP7_75t_(L|R|SL)$} $cell] && $pin in $std_outputs } {
        foreach bit $bits {
          dict lappend driver_map $bit [list cell $name $cell $pin]
        }
      }
    }
  }
  foreach {target sources} [dict get $::assigns $module] {
    dict lappend driver_map $target [list assign [lindex $sources 0]]
  }
  dict set drivers $module $driver_map
}

proc instance_pin { module name pin } {
  global instance_pins
  return [dict get $instance_pins $module $name $pin]
}

# CHAIN WALK
# The walk goes from a scan output back to its scan input, one driver at a
# time. It returns flops, inversions, the input port bit where the chain starts and
# the hardened blocks that it passes.
proc walk { module bit } {
  global drivers visited walked
  if { [dict exists $walked $module $bit] } {
    return [dict get $walked $module $bit]
  }
  set flops 0
  set inversions 0
  set blocks {}
  set net $bit
  for { set step 0 } { $step < 200000 } { incr step } {
    set candidates {}
    if { [dict exists $drivers $module $net] } {
      set candidates [dict get $drivers $module $net]
    }
    if { [llength $candidates] != 1 } {
      fail "$module: chain to $bit meets net $net with [llength $candidates] drivers that a chain can pass"
    }
    set driver [lindex $candidates 0]
    switch -- [lindex $driver 0] {
      port {
        set result [list $flops $inversions $net $blocks]
        dict set walked $module $bit $result
        return $result
      }
      assign {
        set net [lindex $driver 1]
        continue
      }
      block {
        lassign $driver kind name cell pin_bit
        if { ![regexp {^scan_out\[([0-9]+)\]$} $pin_bit -> chain] } {
          fail "$module: chain to $bit is driven by $name pin $pin_bit"
        }
        lassign [walk $cell $pin_bit] block_flops block_inversions start
        if { $start ne "scan_in\[$chain\]" } {
          fail "$cell: scan_out\[$chain\] starts at $start"
        }
        incr flops $block_flops
        incr inversions $block_inversions
        lappend blocks "$name chain $chain"
        set net [instance_pin $module $name $start]
        continue
      }
    }
    lassign $driver kind name cell pin
    if { [dict exists $visited $module $name] } {
      fail "$module: $name ($cell) is on two chains or on a loop"
    }
    dict set visited $module $name 1
    if { [regexp {^SDFH} $cell] && $pin eq "QN" } {
      incr flops
      incr inversions
      set net [instance_pin $module $name SI]
    } elseif { [regexp {^(BUF|HB)} $cell] && $pin eq "Y" } {
      set net [instance_pin $module $name A]
    } elseif { [regexp {^(INV|CKINV)} $cell] && $pin eq "Y" } {
      incr inversions
      set net [instance_pin $module $name A]
    } else {
      fail "$module: chain to $bit passes $name ($cell pin $pin), which is no scan flop, buffer or inverter"
    }
  }
  fail "$module: chain to $bit is longer than 200000 steps"
}

# MAIN
if { [llength $argv] < 3 } {
  puts "usage: tclsh trace_chains.tcl TOP CHAIN_FILE NETLIST..."
  exit 2
}
set top [lindex $argv 0]
set chain_file [lindex $argv 1]

foreach netlist [lrange $argv 2 end] {
  if { ![file readable $netlist] } {
    fail "netlist $netlist not found"
  }
  set channel [open $netlist]
  set tokens [tokenize [read $channel]]
  close $channel
  set position 0
  while { $position < [llength $tokens] } {
    set token [next_token]
    if { $token eq "module" } {
      parse_module
    } elseif { $token ne "" } {
      fail "netlist parse: '$token' outside a module in $netlist"
    }
  }
}
if { ![dict exists $instances $top] } {
  fail "module $top not found"
}

# Single-bit pins of every instance, for the walk's next net.
set instance_pins [dict create]
set drivers [dict create]
foreach module [dict keys $instances] {
  foreach instance [dict get $instances $module] {
    lassign $instance cell name pins
    foreach {pin bits} $pins {
      if { [dict exists $instances $cell] } {
        foreach bit $bits pin_bit [pin_bit_names $cell $pin] {
          dict set instance_pins $module $name $pin_bit $bit
        }
      } elseif { [llength $bits] == 1 } {
        dict set instance_pins $module $name $pin [lindex $bits 0]
      }
    }
  }
  index_module $module
}

set visited [dict create]
set walked [dict create]
set output [open $chain_file w]
set total_flops 0
foreach bit [lreverse [pin_bit_names $top scan_out]] {
  regexp {\[([0-9]+)\]} $bit -> chain
  lassign [walk $top $bit] flops inversions start blocks
  if { $start ne "scan_in\[$chain\]" } {
    fail "$top: scan_out\[$chain\] starts at $start"
  }
  if { $flops == 0 } {
    fail "$top: chain $chain has no flops"
  }
  set inverted [expr { $inversions % 2 }]
  puts $output "$chain $flops $inverted"
  set line [format "chain %2d  %5d flops  %-12s" $chain $flops [expr { $inverted ? "inverted" : "not inverted" }]]
  if { [llength $blocks] > 0 } {
    append line "  through [join $blocks {, }]"
  }
  puts [string trimright $line]
  incr total_flops $flops
}
close $output

# Every scan flop of every level that was walked must be on a chain.
foreach module [dict keys $walked] {
  set scan_flops 0
  set off_chain {}
  foreach instance [dict get $instances $module] {
    lassign $instance cell name
    if { [regexp {^SDFH} $cell] } {
      incr scan_flops
      if { ![dict exists $visited $module $name] } {
        lappend off_chain $name
      }
    }
  }
  if { [llength $off_chain] > 0 } {
    fail "$module: [llength $off_chain] of $scan_flops scan flops are on no chain, first [lindex $off_chain 0]"
  }
  puts "$module: all $scan_flops scan flops are on a chain"
}
puts "$top: $total_flops flops on [llength [pin_bit_names $top scan_out]] chains"
