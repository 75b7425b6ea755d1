# SETUP REPAIR
# Placement repairs only slew and load. Setup is repaired here against the
# placed wires, and hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLY PINS
# The flow joins new cells to the supply nets only at the final report, so
# the buffers of placement and repair are connected here.
global_connect
