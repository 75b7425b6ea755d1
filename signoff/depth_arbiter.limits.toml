kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.thermal_droop_sensor = 0.28

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "sensor_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["shd_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["throttle_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 51640.0
