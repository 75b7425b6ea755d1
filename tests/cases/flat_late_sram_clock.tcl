# expect: SRAM clock advance
# Bad clock tree for the SRAM clock check, sourced in the session through
# FLAT_CASE: the wire to the read clock of one depth macro of u_slice0
# takes 100 ps, which leaves its advance below the 50 ps the fast corner needs.
set sink [get_pins u_slice0/u_depth0.u_macro/rclk]
foreach pin [get_pins -of_objects [get_nets -of_objects $sink]] {
  if { [get_property $pin direction] == "output" } {
    set_assigned_delay -net -from $pin -to $sink 100
  }
}
