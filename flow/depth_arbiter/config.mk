export DESIGN_NAME = depth_arbiter
export DESIGN_NICKNAME = depth_arbiter
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SLICE_VIEWS ?= $(PROJECT_DIR)/build/depth_slice/out
SENSOR_VIEWS = $(PROJECT_DIR)/views
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SOURCES
# depth_slice and thermal_droop_sensor are black boxes, taken from their
# Liberty views.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/depth_pkg.sv \
  $(filter-out %/depth_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
  $(filter-out %/thermal_droop_sensor.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/depth_arbiter_func.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SENSOR_VIEWS)/thermal_droop_sensor.lef $(SLICE_VIEWS)/depth_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SENSOR_VIEWS)/thermal_droop_sensor_ss.lib $(SLICE_VIEWS)/depth_slice_ss.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) \
  $(SENSOR_VIEWS)/thermal_droop_sensor_ss.lib $(SLICE_VIEWS)/depth_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) \
  $(SENSOR_VIEWS)/thermal_droop_sensor_ff.lib $(SLICE_VIEWS)/depth_slice_ff.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
# The block counters and the reorder flags are register arrays by design.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
# Outline from the placed slice (80.19 x 106.65 um) and the spine:
#   width    3.024 + 80.19 + 58.05 + 80.19 + 3.024 = 224.478 um, 4157 sites
#   height   3.24 + 106.65 + 10.0 + 106.65 + 3.24 = 229.78 um, on the row grid 230.04
# The core margin of about 3 um is a whole number of sites and rows, and the
# slice origins sit on the M4 track grid.
export DIE_AREA = 0 0 224.478 230.040
export CORE_AREA = 3.024 3.240 221.454 226.800
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
# Pin regions follow the slice positions, so they are set once the macros stand.
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Synchronizer first stages stay plain flops, off the chains.
export SCAN_SKIP = sync\.stage1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_sensor_pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
export SCAN_CHAINS = clk:16:18 sensor_clk:19:19

# CLOCK TREE
# The reorder SRAMs hang on the register tree 80 ps ahead of the registers at
# the slow corner. Each slice clock pin is hung ahead by the slice's own mean
# register arrival, so that the slice registers line up with the top's.
# Leaf clusters of 30 sinks within 40 um reached 108 ps of clock slew at the
# typical corner on the gates' tree in runs/R8, against 60: they are now 20
# sinks within 30 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/depth_arbiter_func.sdc
export SRAM_CLOCK_ADVANCE_PS = 80
# The beat and skid gates' enables come from registers behind those gates
# (runs/R10, -33.6 ps), so each such path pays the gate's delay and its
# enable setup. The top's gates are SLVT: ICGx4 then takes 36 ps of setup
# instead of 44 and 43 ps instead of 52 to drive 23 fF at the slow corner.
export CLOCK_GATE_VT = SL
export SLICE_CLOCK_LATENCY_PS = $(shell cat $(SLICE_VIEWS)/depth_slice_latency_ss.txt 2>/dev/null)
# In runs/R8 the free registers and the gated ones had equal mean arrivals
# at the tree step, but after routing a free register that launches the
# worst paths came 55 ps later and a gated register 13 ps earlier, for
# 1,158 setup misses into the slot queues. runs/R9 gave the free registers
# a lead of 60 ps at the tree step; they then kept it after routing (42 ps
# before the register mean at both steps), and the late registers were the
# gated ones behind long leaf nets, which top_cts_split.tcl now splits. The
# free registers get no lead. Long branch nets get repeaters in the same step
# (cts_tree_top.tcl).
export FREE_TREE_LEAD_PS = 0
export CTS_TREE_TCL = $(FLOW_SCRIPTS)/cts_tree_top.tcl
# The gates whose registers capture a data input port are clocked ahead of
# the register mean at the slow corner, where their group would otherwise be
# late (cts_gates_top.tcl): in runs/R11 the port reference register stood 25
# ps before the register mean at FF, and the skid registers behind their
# gates 28 to 41 ps after it. In runs/R24 the groups hung 25 ps ahead moved
# by -13 to +20 ps from the tree step to the routed database, and the port
# registers spread from 48 ps before their mean to 40 ps after it, against
# a window of 45.45 ps each way. The lead is now 15 ps, with the port gates
# kept within 10 ps of it at the tree step.
export PORT_GATE_LEAD_PS = 15
# Scan enable and test mode are buffered after the tree, once the SDC's case
# analysis is lifted: in runs/R8 scan enable drove 9,188 pins unbuffered.
export REPAIR_DESIGN_AFTER_TREE = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree works on the worst tenth of the failing
# endpoints, which bounds its run time while the top still misses setup at
# its clock gate enables.
export TNS_END_PERCENT = 10

# ROUTING
export SKIP_REPORT_METRICS = 1
# The routed slice broke the fast corner's slew limit by up to 33 ps on a
# few high-fanout nets that repair at placement had left just inside it, so
# repair at global route keeps 20% clear of the limit.
export SLEW_MARGIN = 20
# On the 48 um spine the first global route still overflowed after 18 extra
# passes (runs/R7). On the 58 um spine with plain channels it left 11
# overflowing edges after three. A few may stay for detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# In runs/R12 the 30 passes detoured the slices' clock net through the
# spine's centre, and the north slices' clock pins came 375 ps late at SS
# (604 against 228 ps estimated). Routed with resistance in view, the same
# net reached them at 178 ps, and setup before repair stood at -115 ps
# against -1,234 ps.
export ENABLE_RESISTANCE_AWARE = 1
# repair_design at global route works on scan enable alone
# (grt_pre_top.tcl, runs/R13 and R31).
export GRT_REPAIR_DESIGN ?= 0
# The slice clock step at global route (grt_slice_clock_top.tcl). Its first
# run in the flow stopped repair_timing on EST-0104 (inconsistent
# parasitics state); its buffers now come from insert_buffer.
export GRT_SLICE_CLOCK ?= 1
# The SRAM clock step at global route (grt_slice_clock_top.tcl) delays an
# SRAM whose lead over the top's registers exceeds SRAM_CLOCK_ADVANCE_PS by
# more than 30 ps. It is off: in R17 it moved setup at the end of repair at
# global route little (-15.9 ps and 154 endpoints against R16's -15.3 ps
# and 168), and no routed run has measured it (runs/R16_clock_steps.rst).
export GRT_SRAM_CLOCK ?= 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post_top.tcl
# Repair at global route runs with the limits of grt_pre_top.tcl.
# ASAP7 has no antenna rules, and sign-off judges antennas on the GDS.
export SKIP_ANTENNA_REPAIR = 1
# The platform has no diode cell, so repair after detailed route can only
# check. In R31 the checks after the top's detailed route took about 50
# minutes on one thread.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# In R29 detailed route kept one M3 spacing marker between VDD and a hold
# buffer's output from its 13th pass to its 53rd, and was stopped after
# 2 h 18 min. The passes now end at the 20th, and a session of its own
# (drt_mend_top.tcl, run by the Makefile) moves the cells at the markers
# that are left and routes again.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
