source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test mode is held high, as the tester holds it through the whole test, so
# the clock gates stay open and the reset synchronizers are bypassed. Scan
# enable is left free and timed as a port below, because its switch between
# shift and capture reaches the scan enable of every flop.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The fakeregfile macros have a typical view alone, so they take twice the
# derate. The 64x64 macro sits only inside the slices, and counts when the
# levels are timed flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# RESETS
# The tester holds both resets inactive while it shifts, so neither reset
# reaches the ports or the reset tree in this mode. Reset paths are timed in
# func, where each is bounded to 909 ps.
set_case_analysis 1 [get_ports {rst_n sensor_rst_n}]

# CLOCK CROSSINGS
# Every path between clk and sensor_clk ends on a synchronizer first stage
# (request, acknowledge, sensor reset flag, over-temperature and droop flags)
# or on the sensor capture registers, whose held settings stay still from the
# request to the acknowledge. Each is bounded to 909 ps, the function clock
# period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]

# PORT BUDGETS
# The tester gives every port 4 ns of the 10 ns period.
set core [at_mean_arrival clk]
set core_inputs [get_ports {rast_valid* rast_data* disp_ready* shd_valid shd_data*}]
set core_outputs [get_ports {rast_ready disp_valid* disp_data* shd_ready throttle_over_temp throttle_droop}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chain 19 runs in the sensor domain.
set sensor [at_mean_arrival sensor_clk]
set_input_delay {*}$sensor -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$sensor -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[19]}]
