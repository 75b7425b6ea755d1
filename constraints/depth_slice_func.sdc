source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift and test mode are held off in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# Every input but the clock is driven from the top across the spine, with a
# slew budget of 100 ps at the slow corner at the slice pin. The views are
# written at that slew without the driver and carry it as the pins'
# max_transition, so that the top sizes its drivers to it (doc/plan.rst).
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
# Every input comes from a top register through the spine, and every output
# goes to one. The top's share of each path is counted from the slice's own
# mean clock arrival, to which the top's registers are balanced.
set core [at_mean_arrival clk]
set from_top [get_ports {in_valid* in_data* late_valid late_data* out_credit*}]
set_input_delay {*}$core -max 350 $from_top

# The minimum delays are the top's fastest paths to the slice pins at the
# fast corner in runs/R10 (flat timing), rounded down to 5 ps and never below
# 0. The top holds them by its own hold repair against the slice views.
set_input_delay {*}$core -min 5 [get_ports in_data*]
set_input_delay {*}$core -min 10 [get_ports in_valid*]
set_input_delay {*}$core -min 0 [get_ports {late_data* out_credit*}]
set_input_delay {*}$core -min 30 [get_ports late_valid]

# The reset comes from one top register (the reset control's core_rst_n)
# through an inverter and a buffer: in runs/R9 it reached the slice pins 202
# ps after the top's register mean at the slow corner. It takes 250 ps, and
# the slice keeps the rest for its reset tree, which reaches every register
# and clock gate enable of the slice. The top times the whole path against
# the slice's Liberty view.
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 45 [get_ports rst_n]

set_output_delay {*}$core -max 400 [get_ports {out_valid* out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid* out_data*}]

# The top advances its slot queue and reorder retire on the ready bits, so it
# keeps more of their cycle.
set_output_delay {*}$core -max 455 [get_ports {in_ready* late_ready}]
set_output_delay {*}$core -min 0 [get_ports {in_ready* late_ready}]

# SCAN PORTS
# Scan ports carry nothing in function. They take the data budgets so that no
# endpoint is left unconstrained.
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
