export DESIGN_NAME = depth_slice
export DESIGN_NICKNAME = depth_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/depth_pkg.sv \
  $(filter-out %/depth_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/depth_slice_func.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size, so
# adders are left to ABC with the Kogge-Stone map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# FLOORPLAN
# Outline from the first synthesis of depth_slice (SAMPLES_PER_CYCLE 8),
# fixed from then on:
#   cells and macros   4504.8 um2, of which macros 4 x 8.36 x 33.6 + 8.36 x 28.0 = 1357.7 um2
#   core at 54%        4504.8 / 0.54 = 8342 um2
#   core at 4:3        width sqrt(8342 x 3 / 4) = 79.10 um, height 105.47 um
#   on the site grid   1465 sites x 0.054 = 79.11 um, 391 rows x 0.27 = 105.57 um (53.9%)
#   die                core and two rows (0.54 um) on every side, 80.19 x 106.65 um
export DIE_AREA = 0 0 80.190 106.650
export CORE_AREA = 0.540 0.540 79.650 106.110
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Synchronizer first stages stay plain flops, off the chains.
export SCAN_SKIP = sync\.stage1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.62
# The routed slice broke the slew limit by up to 53 ps on a net of 97 loads
# that repair had left just inside it on estimated wires, so repair keeps
# 30% clear of the limit.
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
export SCAN_CHAINS = clk:0:3


# CLOCK TREE
# The SRAMs hang on the register tree 80 ps ahead of the registers at the
# slow corner, which is about 50 ps at the fast one (doc/plan.rst).
# The stock tree used BUFx24 alone, four levels deep above the clock gates
# and three below, for 281 ps of insertion. The tree is now built only below
# the root buffers of cts_pre.tcl, with smaller buffers and larger clusters.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/depth_slice_func.sdc
export SRAM_CLOCK_ADVANCE_PS = 80
# In runs/R9 a margin of 10 ps at the tree step left -8.8 ps inside the
# slice after routing (u_issue.clear_depth_value into s1_group_zmin), so the
# slice repairs to 25 ps.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10

# ROUTING
export SKIP_REPORT_METRICS = 1
