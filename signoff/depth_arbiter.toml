include = ["signoff/depth_arbiter.limits.toml", "signoff/depth_arbiter.power.toml"]
design = "designs/depth_arbiter.json"

[files]
synth = "build/depth_arbiter/results/asap7/depth_arbiter/base/1_2_yosys.v"
odb = "build/depth_arbiter/results/asap7/depth_arbiter/base/6_final.odb"
gds = "build/depth_arbiter/results/asap7/depth_arbiter/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/depth_arbiter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/depth_arbiter_shift.sdc"]

# SCAN PORT BUDGETS
# The specification gives scan ports a budget in shift alone. In function they
# are held to the rasterizer and dispatch budgets, as the func SDC sets them.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/models/thermal_droop_sensor.sv"]

[[macro]]
name = "depth_slice"
lef = "build/depth_slice/out/depth_slice.lef"
gds = "build/depth_slice/out/depth_slice.gds"
lib = { slow = "build/depth_slice/out/depth_slice_ss.lib", typical = "build/depth_slice/out/depth_slice_tt.lib", fast = "build/depth_slice/out/depth_slice_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_control.request_q"]
reason = "settings request into sensor_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_control.acknowledge_q"]
reason = "settings acknowledge back into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_control.sensor_ready_q"]
to = ["u_sensor_control.u_sensor_reset_sync.stage1"]
reason = "flag that the sensor domain is out of reset, a register of sensor_clk that falls under sensor_rst_n, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_control.over_temp_q", "u_sensor_control.droop_sample_q"]
reason = "over-temperature and droop flags, registered in the sensor domain, into clk"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_control.held_enable_q", "u_sensor_control.held_droop_q", "u_sensor_control.held_temp_q"]
reason = "held settings, captured in the sensor domain only on the synchronized request and stable until the acknowledge returns"

# RESERVED BITS
# The interface fixes bits 126 to 122 of a quad word and bits 111 to 108 of
# the shader return word as reserved, so they are read nowhere, and bit 31 of
# a result word as reserved and 0.
[[allow]]
what = "unread_input"
names = ["rast_data[122]", "rast_data[123]", "rast_data[124]", "rast_data[125]", "rast_data[126]",
  "rast_data[250]", "rast_data[251]", "rast_data[252]", "rast_data[253]", "rast_data[254]",
  "rast_data[378]", "rast_data[379]", "rast_data[380]", "rast_data[381]", "rast_data[382]",
  "rast_data[506]", "rast_data[507]", "rast_data[508]", "rast_data[509]", "rast_data[510]"]
reason = "bits 126 to 122 of each lane's quad word are reserved (doc/interface.rst, Quad word)"

[[allow]]
what = "unread_input"
names = ["shd_data[108]", "shd_data[109]", "shd_data[110]", "shd_data[111]"]
reason = "bits 111 to 108 of the shader return word are reserved (doc/interface.rst, Shader return word)"

[[allow]]
what = "constant_output"
names = ["disp_data[31]", "disp_data[63]", "disp_data[95]", "disp_data[127]"]
reason = "bit 31 of each lane's result word is reserved and 0 (doc/interface.rst, Result word)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and the RTL ties the top chains low"
