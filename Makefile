SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := lane-place

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
VIEWS := $(BUILD)/views
CLEAN_DIRS += $(BUILD)/flow/lane $(BUILD)/signoff/dtof_lane $(BUILD)/signoff/dtof_lane.early \
              $(wildcard $(VIEWS)/dtof_lane_*.lib)

# Sources keep the date at which their content was first seen, so that a fresh
# checkout reruns only the stages whose inputs changed.
$(shell python3 $(ROOT)/flow/common/content_dates.py $(ROOT) $(BUILD)/content_dates.json rtl flow)

# lane partition
LANE_CONFIG ?= $(ROOT)/flow/lane/config.mk
LANE_CORES := 8
LANE_WORK := $(BUILD)/flow/lane
LANE_RESULTS := $(LANE_WORK)/results/sky130hd/dtof_lane/base
LANE_SETTINGS := $(LANE_WORK)/settings
LANE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
       WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_CORES)
LANE_SDC := $(wildcard $(ROOT)/flow/lane/*.sdc)

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-early lane-lef \
        lane-cts lane-route lane-finish lane-views clean

# Each section of config.mk gets a stamp that changes only with its settings,
# so an edit restarts the flow at the stage that reads them.
$(LANE_SETTINGS)/%.mk: $(LANE_CONFIG) $(ROOT)/flow/lane/config.mk
	@mkdir -p $(@D)
	@awk '/^# [a-z ]+$$/{section = $$2} /^#/ && !/^# [a-z ]+$$/{next} section == "$*"' \
	    $(sort $(ROOT)/flow/lane/config.mk $(LANE_CONFIG)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's first result is deleted when one of its own inputs is newer.
define restart
$(LANE_RESULTS)/$(1): $(2)
	rm -f $$@
endef
$(eval $(call restart,1_1_yosys_canonicalize.rtlil,$(LANE_SETTINGS)/synthesis.mk))
$(eval $(call restart,2_1_floorplan.odb,$(LANE_SETTINGS)/corners.mk $(LANE_SETTINGS)/floorplan.mk \
    $(LANE_SDC) $(ROOT)/flow/lane/floorplan.tcl $(ROOT)/flow/lane/pins.tcl \
    $(ROOT)/flow/common/scan.tcl $(ROOT)/flow/common/rc.tcl))
$(eval $(call restart,3_1_place_gp_skip_io.odb,$(LANE_SETTINGS)/placement.mk \
    $(ROOT)/flow/lane/stitch.tcl $(ROOT)/flow/lane/detail_place.tcl $(ROOT)/flow/common/gates.tcl \
    $(ROOT)/flow/common/padding.tcl $(ROOT)/flow/common/supply.tcl))
$(eval $(call restart,4_1_cts.odb,$(LANE_SETTINGS)/clock.mk $(ROOT)/flow/lane/post_cts.tcl \
    $(ROOT)/flow/common/post_cts.tcl $(ROOT)/flow/common/rehang.tcl))
$(eval $(call restart,5_1_grt.odb,$(LANE_SETTINGS)/routing.mk \
    $(ROOT)/flow/common/global_route.tcl $(ROOT)/flow/common/antenna.tcl))
$(eval $(call restart,5_2_route.odb,$(LANE_SETTINGS)/eco.mk $(ROOT)/flow/common/eco.tcl \
    $(ROOT)/flow/common/extract.tcl $(ROOT)/flow/common/rehang.tcl))

LANE_SYNTH_STALE := $(LANE_RESULTS)/1_1_yosys_canonicalize.rtlil
LANE_FLOORPLAN_STALE := $(LANE_SYNTH_STALE) $(LANE_RESULTS)/2_1_floorplan.odb
LANE_PLACE_STALE := $(LANE_FLOORPLAN_STALE) $(LANE_RESULTS)/3_1_place_gp_skip_io.odb
LANE_CTS_STALE := $(LANE_PLACE_STALE) $(LANE_RESULTS)/4_1_cts.odb
LANE_ROUTE_STALE := $(LANE_CTS_STALE) $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_2_route.odb

lane-synth: $(LANE_SYNTH_STALE)
	$(LANE) synth

lane-floorplan: $(LANE_FLOORPLAN_STALE)
	$(LANE) floorplan

# CI: synthesis to placement, then the placed-design and floorplan checks
lane-place: $(LANE_PLACE_STALE)
	$(LANE) place
	$(MAKE) --no-print-directory lane-check

lane-check:
	for mode in func shift; do \
	    CHECK_STAGE=3_place CHECK_SDC=$(ROOT)/flow/lane/$$mode.sdc \
	        $(LANE) run RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	        || exit 1; \
	done
	CHECK_STAGE=3_place $(LANE) run RUN_SCRIPT=$(ROOT)/flow/lane/check_plan.tcl RUN_LOG_NAME_STEM=3_check_plan

lane-early:
	signoff run signoff/dtof_lane.toml --early $(LANE_RESULTS)/3_place.odb

# The top's floorplan needs the outline and pins, which are fixed at the floorplan.
lane-lef: lane-floorplan
	LEF_STAGE=2_floorplan $(LANE) run RUN_SCRIPT=$(ROOT)/flow/common/lef.tcl RUN_LOG_NAME_STEM=lef_early

lane-cts: $(LANE_CTS_STALE)
	$(LANE) cts

lane-route: $(LANE_ROUTE_STALE)
	$(LANE) route

lane-finish: $(LANE_ROUTE_STALE)
	$(LANE) finish

# One corner a session, so that each view keeps its own clock-to-output.
# Views and abstract that come out unchanged keep their dates, so that the
# top does not restart at its floorplan.
lane-views: lane-finish
	mkdir -p $(VIEWS)
	for corner in slow fast typical; do \
	    VIEW_STAGE=6_final VIEW_CORNER=$$corner VIEW_SDC=$(ROOT)/flow/lane/func.sdc \
	    VIEW_LIB=$(VIEWS)/dtof_lane_$$corner.lib.new \
	        $(LANE) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        || exit 1; \
	    cmp -s $(VIEWS)/dtof_lane_$$corner.lib.new $(VIEWS)/dtof_lane_$$corner.lib \
	        && rm $(VIEWS)/dtof_lane_$$corner.lib.new \
	        || mv $(VIEWS)/dtof_lane_$$corner.lib.new $(VIEWS)/dtof_lane_$$corner.lib; \
	done
	LEF_STAGE=6_final $(LANE) run RUN_SCRIPT=$(ROOT)/flow/common/lef.tcl RUN_LOG_NAME_STEM=lef_final

-include flow/top/top.mk
include ci.mk
include signoff.mk
include handoff.mk

clean:
	rm -rf $(CLEAN_DIRS)
