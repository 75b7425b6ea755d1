# expect: SLVT share of depth_slice
# Bad slice netlist for the SLVT check: every other LVT and RVT cell is
# swapped for its SLVT twin, which puts the share near 58%.
# check_slvt.tcl --case runs it as: tclsh slvt_over_share.tcl NETLIST OUTPUT
lassign $argv input output
set source [open $input]
set target [open $output w]
set count 0
while { [gets $source line] >= 0 } {
  if { [regexp {^(\s*)([A-Za-z0-9_]+_ASAP7_75t_)(R|L)(\s.*)$} $line -> indent stem flavor rest] && \
       ![regexp {^(TAPCELL|FILLER|DECAP)} $stem] && [incr count] % 2 == 0 } {
    set line "$indent${stem}SL$rest"
  }
  puts $target $line
}
close $source
close $target
