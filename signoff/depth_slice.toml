include = "signoff/depth_slice.limits.toml"
design = "designs/depth_slice.json"

[files]
synth = "build/depth_slice/results/asap7/depth_slice/base/1_2_yosys.v"
odb = "build/depth_slice/results/asap7/depth_slice/base/6_final.odb"
# The slice's GDS view, which the top reads and the hand-off delivers. A
# final stage run again writes 6_final.gds anew with other header dates, and
# scripts/keep_views.py then keeps the view as it was, so the top's levels
# check found no slice run that had judged its GDS (R25).
gds = "build/depth_slice/out/depth_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/depth_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/depth_slice_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in the plan: inputs come from top registers
# and outputs go to top registers through the spine.
# The minimum delays are the top's fastest arrivals at FF in runs/R10,
# rounded down to 5 ps (doc/plan.rst).
[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_ns = [0.005, 0.350]

[[timing.port]]
name = ["in_valid*"]
modes = ["func"]
input_ns = [0.010, 0.350]

[[timing.port]]
name = ["late_valid"]
modes = ["func"]
input_ns = [0.030, 0.350]

[[timing.port]]
name = ["late_data*", "out_credit*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.350]

# The reset comes from one top register through an inverter and a buffer.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.045, 0.250]

[[timing.port]]
name = ["out_valid*", "out_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["in_ready*", "late_ready"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The top's RTL stands in the bench around the slice, so the sensor needs its model here.
[[macro]]
name = "thermal_droop_sensor"
model = ["tb/models/thermal_droop_sensor.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[29]", "out_data[30]", "out_data[31]", "out_data[61]", "out_data[62]", "out_data[63]"]
reason = "the slot field of each result word is written by the top, and the slice drives it 0"

[[allow]]
what = "unread_input"
names = ["in_data[129]", "in_data[259]"]
reason = "bit 129 of each slice entry is reserved"

[[allow]]
what = "unread_input"
names = ["in_data[130]", "in_data[131]"]
reason = "the second entry of a pair is always a quad, so the slice never reads its type field"
