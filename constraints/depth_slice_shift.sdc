source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Test mode is held high, as the tester holds it through the whole test, so
# the clock gates stay open. Scan enable is left free and timed as a port,
# because its switch between shift and capture reaches every scan flop.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The depth and summary macros have a typical view alone, so they take twice
# the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PORT BUDGETS
# The tester's 4 ns at the top ports plus up to 0.5 ns of spine routing.
set core [at_mean_arrival clk]
set inputs [get_ports {rst_n in_valid* in_data* late_valid late_data* out_credit* scan_en scan_in*}]
set outputs [get_ports {in_ready* late_ready out_valid* out_data* scan_out*}]
set_input_delay {*}$core -max 4500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4500 $outputs
set_output_delay {*}$core -min 0 $outputs
