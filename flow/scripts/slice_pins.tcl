# SLICE PINS
# Every port is on the west (spine) edge, on M4 at one pin every third track.
# The top 26 um of the edge stay free, because the top's sensor and its
# keep-out stand in front of that part of the south-west slice. From north to
# south the rest holds the quad entries, the late entry with the controls, and
# the results, each group given edge length in proportion to its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_top [expr { [[$block getDieArea] yMax] / double($dbu) - 26.0 }]
set span_bottom 1.0

set groups [list \
  [get_ports {in_valid* in_data* in_ready*}] \
  [get_ports {late_valid late_data* late_ready clk rst_n scan_en test_mode scan_in* scan_out*}] \
  [get_ports {out_valid* out_data* out_credit*}]]
set total 0
foreach ports $groups {
  incr total [llength $ports]
}
if { $total != [llength [all_inputs]] + [llength [all_outputs]] } {
  utl::error FLW 930 "the pin groups hold $total of [expr { [llength [all_inputs]] + [llength [all_outputs]] }] ports"
}

set top $span_top
foreach ports $groups {
  set length [expr { ($span_top - $span_bottom) * [llength $ports] / $total }]
  set bottom [expr { $top - $length }]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" $bottom $top] -pin_names $ports
  set top $bottom
}
