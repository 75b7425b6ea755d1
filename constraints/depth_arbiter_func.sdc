source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name sensor_clk -period 20000 [get_ports sensor_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift and test mode are held off in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ASYNCHRONOUS RESETS
# rst_n and sensor_rst_n assert at any time. They reach the reset synchronizers
# and, in test mode, the reset tree and the port gates directly. Each path is
# bounded to 909 ps, the function clock period, and hold is not checked
# because no clock launches them. The timer follows the synchronizers' clear
# arcs, so the path that closes rast_ready, shd_ready and disp_valid at once
# is timed as well.
set sta_preset_clear_arcs_enabled 1
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n sensor_rst_n}]
set_false_path -hold -from [get_ports {rst_n sensor_rst_n}]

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

# RASTERIZER PORT
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports {rast_valid* rast_data*}]
set_input_delay {*}$core -min 0 [get_ports {rast_valid* rast_data*}]
set_output_delay {*}$core -max 455 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# DISPATCH PORT
set_output_delay {*}$core -max 455 [get_ports {disp_valid* disp_data*}]
set_output_delay {*}$core -min 0 [get_ports {disp_valid* disp_data*}]
set_input_delay {*}$core -max 500 [get_ports disp_ready*]
set_input_delay {*}$core -min 0 [get_ports disp_ready*]

# SHADER RETURN PORT
set_input_delay {*}$core -max 500 [get_ports {shd_valid shd_data*}]
set_input_delay {*}$core -min 0 [get_ports {shd_valid shd_data*}]
set_output_delay {*}$core -max 455 [get_ports shd_ready]
set_output_delay {*}$core -min 0 [get_ports shd_ready]

# THROTTLE FLAGS
set_output_delay {*}$core -max 365 [get_ports {throttle_over_temp throttle_droop}]
set_output_delay {*}$core -min 0 [get_ports {throttle_over_temp throttle_droop}]

# SCAN PORTS
# Scan ports carry nothing in function. They take the rasterizer and dispatch
# budgets so that no endpoint is left unconstrained.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 410 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 455 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chain 19 runs in the sensor domain.
set sensor [at_mean_arrival sensor_clk]
set_input_delay {*}$sensor -max 410 [get_ports {scan_in[19]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$sensor -max 455 [get_ports {scan_out[19]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[19]}]
