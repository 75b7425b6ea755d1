# expect: clk port to u_slice0/clk
# Bad clock tree for the flat checks, sourced in the session through
# FLAT_CASE: the wire from the top's tree to the first clock cells of
# u_slice0 takes 400 ps, as a tree that detours around the sensor might.
set outside [get_nets -of_objects [get_pins u_slice0/clk]]
set driver [get_ports -quiet [get_full_name $outside]]
foreach pin [get_pins -of_objects $outside] {
  if { [get_property $pin direction] == "output" && ![get_property $pin is_hierarchical] } {
    set driver $pin
  }
}
foreach pin [get_pins -of_objects [get_nets u_slice0/clk]] {
  if { [get_property $pin direction] == "input" && ![get_property $pin is_hierarchical] } {
    set_assigned_delay -net -from $driver -to $pin 400
  }
}
