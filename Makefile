FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR := $(CURDIR)/build

# The platform config sets DONT_USE_CELLS itself, so it is passed here.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The scan flops
# SDFH stay usable, so that repair can size those that launch critical paths
# (in runs/R10 an SDFHx1 beat register took 125 ps to drive 13 fF).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

SLICE_DIR := $(BUILD_DIR)/depth_slice
TOP_DIR := $(BUILD_DIR)/depth_arbiter
SLICE_RESULTS := $(SLICE_DIR)/results/asap7/depth_slice/base
TOP_RESULTS := $(TOP_DIR)/results/asap7/depth_arbiter/base
SLICE_VIEWS := $(SLICE_DIR)/out

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/depth_slice/config.mk WORK_HOME=$(SLICE_DIR)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/depth_arbiter/config.mk WORK_HOME=$(TOP_DIR) \
  SLICE_VIEWS=$(SLICE_VIEWS)

# STAGE INPUTS
# Each stage keeps a stamp with the hash of its inputs, and runs again only
# when that hash changes. Dates are not used, because build/ outlives a
# checkout. Config sections are hashed up to the stage that reads them.
RTL_COMMON := rtl/common/depth_pkg.sv $(filter-out rtl/common/depth_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
# The flow of each level reads its function SDC alone; the other modes are
# read by the constraint check and by sign-off.
SLICE_SDC := constraints/depth_slice_func.sdc
TOP_SDC := constraints/depth_arbiter_func.sdc
SHARED_TCL := $(addprefix flow/scripts/,layer_rc.tcl scan_swap.tcl scan_stitch.tcl tapcell.tcl post_place.tcl)
CTS_TCL := $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl)
SLICE_TCL := $(SHARED_TCL) $(sort $(wildcard flow/scripts/slice_*.tcl))
TOP_TCL := $(SHARED_TCL) $(sort $(wildcard flow/scripts/top_*.tcl))

config_upto = sed -n '1,/^\# $(2)/p' flow/$(1)/config.mk
tool_versions = { yosys -V; openroad -version; }

# $(1) stamp, $(2) output that must exist, $(3) command listing the inputs,
# $(4) the stage's commands
define stage
	@mkdir -p $(dir $(1))
	@hash=$$( { $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ -f $(2) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "$$hash" > $(1); \
	  echo "$(notdir $(1)) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all ci ci-flow model clean-flow check-cases signoff handoff
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views slice-check
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-check top-check-final top-check-cases bump-sources

all: slice-check slice-views top-check

ci-flow: slice-check

# The test command of the README. Each level is placed and judged early on
# its placed database, the top against the views of the placed slice.
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh

# Both levels to GDS, sign-off on each and the project's own checks.
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

model:
	$(MAKE) -C models

# SLICE
slice-synth:
	$(call stage,$(SLICE_DIR)/stamps/synth,$(SLICE_RESULTS)/1_synth.odb, \
	  sha256sum $(SLICE_RTL) $(SLICE_SDC); $(call config_upto,depth_slice,FLOORPLAN); \
	  echo "$(DONT_USE)"; $(tool_versions), \
	  rm -f $(SLICE_RESULTS)/clock_period.txt && \
	  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

slice-floorplan: slice-synth
	$(call stage,$(SLICE_DIR)/stamps/floorplan,$(SLICE_RESULTS)/2_floorplan.odb, \
	  cat $(SLICE_DIR)/stamps/synth; $(call config_upto,depth_slice,PLACEMENT); sha256sum $(SLICE_TCL), \
	  $(SLICE_ORFS) do-floorplan)

slice-place: slice-floorplan
	$(call stage,$(SLICE_DIR)/stamps/place,$(SLICE_RESULTS)/3_place.odb, \
	  cat $(SLICE_DIR)/stamps/floorplan; $(call config_upto,depth_slice,CLOCK TREE); sha256sum $(SLICE_TCL), \
	  $(SLICE_ORFS) do-place)

slice-check: slice-place
	$(call stage,$(SLICE_DIR)/stamps/check,$(SLICE_RESULTS)/3_place.odb, \
	  cat $(SLICE_DIR)/stamps/place; sha256sum scripts/check_floorplan.tcl flow/scripts/check_constraints.tcl constraints/depth_slice_*.sdc, \
	  for sdc in constraints/depth_slice_*.sdc; do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	      RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) CHECK_SDC=$(CURDIR)/$$sdc || exit 1; \
	  done && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/depth_slice/config.mk)

slice-cts: slice-place
	$(call stage,$(SLICE_DIR)/stamps/cts,$(SLICE_RESULTS)/4_cts.odb, \
	  cat $(SLICE_DIR)/stamps/place; $(call config_upto,depth_slice,ROUTING); sha256sum $(SLICE_TCL) $(CTS_TCL), \
	  $(SLICE_ORFS) do-cts)

slice-route: slice-cts
	$(call stage,$(SLICE_DIR)/stamps/route,$(SLICE_RESULTS)/5_route.odb, \
	  cat $(SLICE_DIR)/stamps/cts; sha256sum flow/depth_slice/config.mk, \
	  $(SLICE_ORFS) do-route)

# The post-route ECO repairs the last hold endpoints and slew drivers on the
# routed database, and leaves it as it is when nothing fails. Its record is
# reports/.../eco.rpt. It runs in sessions: extraction of the routed
# database, the repair, up to three resumed routes (each ends at once unless
# the router stopped on a pin without an access point in the session before
# it), and a measure of the result (flow/scripts/eco.tcl, eco_route.tcl).
ECO_TCL := flow/scripts/eco.tcl flow/scripts/eco_route.tcl
eco_sessions = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_extract ECO_EXTRACT=1 && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_resume1 ECO_RESUME=1 && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_resume2 ECO_RESUME=1 && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_resume3 ECO_RESUME=1 && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_measure ECO_MEASURE=1

slice-eco: slice-route
	$(call stage,$(SLICE_DIR)/stamps/eco,$(SLICE_RESULTS)/5_route.odb, \
	  cat $(SLICE_DIR)/stamps/route; sha256sum $(ECO_TCL), \
	  $(call eco_sessions,$(SLICE_ORFS)))

slice-final: slice-eco
	$(call stage,$(SLICE_DIR)/stamps/final,$(SLICE_RESULTS)/6_final.gds, \
	  cat $(SLICE_DIR)/stamps/eco; sha256sum flow/depth_slice/config.mk, \
	  $(SLICE_ORFS) do-finish do-gds)

# The floorplan check must fail on each bad case, and for the reason that the
# case names in its first line (a regular expression).
# $(1) ORFS command, $(2) cases, $(3) database the cases start from,
# $(4) folder for the bad databases and logs
define check_cases
	@mkdir -p $(4)
	@for case in $(2); do \
	  name=$$(basename $$case .tcl); \
	  $(1) run RUN_SCRIPT=$(CURDIR)/$$case RUN_LOG_NAME_STEM=case_$$name \
	    CASE_INPUT=$(3) CASE_OUTPUT=$(4)/$$name.odb > /dev/null || exit 1; \
	  if $(1) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_$$name \
	      CHECK_ODB=$(4)/$$name.odb > $(4)/$$name.log 2>&1; then \
	    echo "$$name: the floorplan check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep '^FAIL' $(4)/$$name.log; \
	  grep -q "^FAIL: $$(sed -n 's/^# expect: //p' $$case)" $(4)/$$name.log || \
	    { echo "$$name: the check failed for another reason"; exit 1; }; \
	done
endef

CASES := $(sort $(wildcard tests/cases/slice_*.tcl))
check-cases: slice-place
	$(call check_cases,$(SLICE_ORFS),$(CASES),$(SLICE_RESULTS)/3_place.odb,$(SLICE_DIR)/cases)

# The top reads the slice through these views, written from the routed slice
# with its extracted parasitics. A view whose content is unchanged but for its
# dates is kept as it was (scripts/keep_views.py), since the top hashes them. CI's early run of the top synthesizes against
# views from the placed slice (SLICE_VIEW_STAGE=place). Each corner is written
# in a session of its own, because with several corners loaded every view
# gets the slow clock-to-output.
SLICE_VIEW_STAGE ?= final
ifeq ($(SLICE_VIEW_STAGE),place)
VIEW_SOURCE := slice-place
VIEW_ODB := $(SLICE_RESULTS)/3_place.odb
VIEW_SPEF :=
else
VIEW_SOURCE := slice-final
VIEW_ODB := $(SLICE_RESULTS)/6_final.odb
VIEW_SPEF := $(SLICE_RESULTS)/6_final.spef
endif

slice-views: $(VIEW_SOURCE)
	$(call stage,$(SLICE_DIR)/stamps/views,$(SLICE_VIEWS)/depth_slice_ff.lib, \
	  cat $(SLICE_DIR)/stamps/$(subst slice-,,$(VIEW_SOURCE)); sha256sum flow/scripts/write_slice_views.tcl flow/scripts/view_hold.tcl scripts/keep_views.py, \
	  rm -rf $(SLICE_VIEWS).new && mkdir -p $(SLICE_VIEWS).new && \
	  for corner in ss tt ff; do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	      VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS).new VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) || exit 1; \
	  done && \
	  if [ -n "$(VIEW_SPEF)" ]; then \
	    cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS).new/depth_slice.gds && \
	    cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS).new/depth_slice.v && \
	    cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS).new/depth_slice.spef; \
	  fi && \
	  python3 scripts/keep_views.py $(SLICE_VIEWS).new $(SLICE_VIEWS))

# TOP
top-synth: slice-views
	$(call stage,$(TOP_DIR)/stamps/synth,$(TOP_RESULTS)/1_synth.odb, \
	  sha256sum $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS)/*; $(call config_upto,depth_arbiter,FLOORPLAN); \
	  sha256sum views/*; echo "$(DONT_USE)"; $(tool_versions), \
	  rm -f $(TOP_RESULTS)/clock_period.txt && \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call stage,$(TOP_DIR)/stamps/floorplan,$(TOP_RESULTS)/2_floorplan.odb, \
	  cat $(TOP_DIR)/stamps/synth; $(call config_upto,depth_arbiter,PLACEMENT); sha256sum $(TOP_TCL), \
	  $(TOP_ORFS) do-floorplan)

top-place: top-floorplan
	$(call stage,$(TOP_DIR)/stamps/place,$(TOP_RESULTS)/3_place.odb, \
	  cat $(TOP_DIR)/stamps/floorplan; $(call config_upto,depth_arbiter,CLOCK TREE); sha256sum $(TOP_TCL), \
	  $(TOP_ORFS) do-place)

top-cts: top-place
	$(call stage,$(TOP_DIR)/stamps/cts,$(TOP_RESULTS)/4_cts.odb, \
	  cat $(TOP_DIR)/stamps/place; $(call config_upto,depth_arbiter,ROUTING); sha256sum $(TOP_TCL) $(CTS_TCL) flow/scripts/cts_pre_top.tcl flow/scripts/cts_gates_top.tcl flow/scripts/cts_tree_top.tcl; \
	  cat $(SLICE_VIEWS)/depth_slice_latency_ss.txt, \
	  $(TOP_ORFS) do-cts)

top-route: top-cts
	$(call stage,$(TOP_DIR)/stamps/route,$(TOP_RESULTS)/5_route.odb, \
	  cat $(TOP_DIR)/stamps/cts; sha256sum flow/depth_arbiter/config.mk flow/scripts/grt_pre_top.tcl \
	    flow/scripts/top_clock_cells.tcl flow/scripts/hold_fix_top.tcl flow/scripts/grt_slice_clock_top.tcl \
	    flow/scripts/grt_clock_channels_top.tcl flow/scripts/grt_post_top.tcl flow/scripts/drt_mend_top.tcl, \
	  $(TOP_ORFS) do-route && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/drt_mend_top.tcl RUN_LOG_NAME_STEM=5_2_route_mend)

top-eco: top-route
	$(call stage,$(TOP_DIR)/stamps/eco,$(TOP_RESULTS)/5_route.odb, \
	  cat $(TOP_DIR)/stamps/route; sha256sum $(ECO_TCL), \
	  $(call eco_sessions,$(TOP_ORFS)))

top-final: top-eco
	$(call stage,$(TOP_DIR)/stamps/final,$(TOP_RESULTS)/6_final.gds, \
	  cat $(TOP_DIR)/stamps/eco; sha256sum flow/depth_arbiter/config.mk flow/scripts/final_rc.tcl, \
	  $(TOP_ORFS) do-finish do-gds ADDITIONAL_GDS=$(SLICE_VIEWS)/depth_slice.gds \
	    GDS_ALLOW_EMPTY='fake.*|thermal_droop_sensor')

# The top's power sources, the M9 points under each bump pad, go into the
# sign-off configuration. They follow the floorplan's grid alone.
bump-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
	  BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(CURDIR)/signoff/depth_arbiter.power.toml

top-check: top-place
	$(call stage,$(TOP_DIR)/stamps/check,$(TOP_RESULTS)/3_place.odb, \
	  cat $(TOP_DIR)/stamps/place; sha256sum scripts/check_floorplan.tcl flow/scripts/check_constraints.tcl constraints/depth_arbiter_*.sdc, \
	  for sdc in constraints/depth_arbiter_*.sdc; do \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	      RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) CHECK_SDC=$(CURDIR)/$$sdc || exit 1; \
	  done && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/depth_arbiter/config.mk)

# The top's floorplan check runs on the placed and on the final database.
# Its bad cases start from the final one by default. CI, which places the top
# alone, gives TOP_CASE_ODB=3_place.odb and the cases that need no clock tree.
top-check-final: top-final
	$(call stage,$(TOP_DIR)/stamps/check_final,$(TOP_RESULTS)/6_final.odb, \
	  cat $(TOP_DIR)/stamps/final; sha256sum scripts/check_floorplan.tcl, \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	    CHECK_ODB=$(TOP_RESULTS)/6_final.odb)

TOP_CASES ?= $(sort $(wildcard tests/cases/top_*.tcl))
TOP_CASE_ODB ?= 6_final.odb
top-check-cases:
	$(call check_cases,$(TOP_ORFS),$(TOP_CASES),$(TOP_RESULTS)/$(TOP_CASE_ODB),$(TOP_DIR)/cases)

# HAND-OFF
# Views for chip integration from the final layouts of both levels. RUN names
# the run in the manifest, for example make handoff RUN=R11.
RUN ?= local
handoff: slice-final slice-views top-final
	DONT_USE='$(DONT_USE)' NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	  bash scripts/handoff.sh --run $(RUN) $(BUILD_DIR) $(BUILD_DIR)/handoff

clean-flow:
	rm -rf $(SLICE_DIR) $(TOP_DIR)
