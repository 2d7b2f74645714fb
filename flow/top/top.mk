TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_CONFIG ?= $(TOP_ROOT)/flow/top/config.mk
TOP_CORES := 8
TOP_WORK := $(TOP_ROOT)/build/flow/top
TOP_RESULTS := $(TOP_WORK)/results/sky130hd/dtof_top/base
TOP_SETTINGS := $(TOP_WORK)/settings
TOP_SDC := $(wildcard $(TOP_ROOT)/flow/top/*.sdc)
TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
      WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)
CLEAN_DIRS += $(TOP_WORK) $(TOP_ROOT)/build/signoff/dtof_top $(TOP_ROOT)/build/signoff/dtof_top.early

# hard views
TOP_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_VIEWS := $(foreach sram,$(TOP_SRAMS),$(TOP_WORK)/views/$(sram).lef $(TOP_WORK)/views/$(sram).lib)
TOP_LANE_VIEWS := $(TOP_ROOT)/build/flow/lane/results/sky130hd/dtof_lane/base/dtof_lane.lef \
                  $(foreach corner,slow fast typical,$(TOP_ROOT)/build/views/dtof_lane_$(corner).lib)

.PHONY: top-views top-synth top-floorplan top-place top-check top-early top-image top-clock-image \
        top-cts top-route top-finish top-eco-again

$(TOP_SRAM_VIEWS) &: $(TOP_ROOT)/flow/top/sram_views.tcl
	tclsh $< $(TOP_WORK)/views $(TOP_SRAMS)

top-views: $(TOP_SRAM_VIEWS)
	@for view in $(TOP_LANE_VIEWS); do \
	    test -f $$view || { echo "missing $$view: run make lane-lef and lane-views first" >&2; exit 1; }; \
	done

# Each section of config.mk gets a stamp that changes only with its text, so
# an edit restarts the flow at the stage that reads it. Only the known
# headings start a section: a comment line of plain words inside the
# routing section once ended it early, and the ECO's settings after it
# restarted nothing.
TOP_SECTIONS := views|corners|synthesis|floorplan|placement|clock tree|routing|eco
$(TOP_SETTINGS)/%.mk: $(TOP_CONFIG) $(TOP_ROOT)/flow/top/config.mk
	@mkdir -p $(@D)
	@awk '/^# ($(TOP_SECTIONS))$$/{section = $$2} section == "$*"' $(sort $(TOP_ROOT)/flow/top/config.mk $(TOP_CONFIG)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's first result is deleted when one of its own inputs is newer.
define top_restart
$(TOP_RESULTS)/$(1): $(2)
	rm -f $$@
endef
$(eval $(call top_restart,1_1_yosys_canonicalize.rtlil,$(TOP_SETTINGS)/views.mk $(TOP_SETTINGS)/synthesis.mk \
    $(wildcard $(TOP_ROOT)/rtl/top/*.sv $(TOP_ROOT)/rtl/common/*.sv)))
TOP_FLOORPLAN_TCL := plan floorplan macros pins tapcell capture pdn supply_pins
$(eval $(call top_restart,2_1_floorplan.odb,$(TOP_SETTINGS)/corners.mk $(TOP_SETTINGS)/floorplan.mk $(TOP_SDC) \
    $(foreach name,$(TOP_FLOORPLAN_TCL),$(TOP_ROOT)/flow/top/$(name).tcl) $(TOP_ROOT)/flow/common/scan.tcl \
    $(TOP_ROOT)/flow/common/rc.tcl $(TOP_ROOT)/flow/common/tapcell.tcl $(TOP_LANE_VIEWS)))
$(eval $(call top_restart,3_1_place_gp_skip_io.odb,$(TOP_SETTINGS)/placement.mk $(TOP_ROOT)/flow/top/global_place.tcl \
    $(TOP_ROOT)/flow/top/sram_drivers.tcl $(TOP_ROOT)/flow/top/detail_place.tcl $(TOP_ROOT)/flow/common/gates.tcl \
    $(TOP_ROOT)/flow/common/padding.tcl $(TOP_ROOT)/flow/common/supply.tcl))
$(eval $(call top_restart,4_1_cts.odb,$(TOP_SETTINGS)/clock.mk $(TOP_ROOT)/flow/top/pre_cts.tcl \
    $(TOP_ROOT)/flow/top/post_cts.tcl $(TOP_ROOT)/flow/common/post_cts.tcl $(TOP_ROOT)/flow/common/rehang.tcl))
$(eval $(call top_restart,5_1_grt.odb,$(TOP_SETTINGS)/routing.mk \
    $(TOP_ROOT)/flow/top/global_route.tcl $(TOP_ROOT)/flow/top/antenna.tcl $(TOP_ROOT)/flow/top/crossings.tcl \
    $(TOP_ROOT)/flow/top/trunk_guides.tcl))
$(eval $(call top_restart,5_2_route.odb,$(TOP_SETTINGS)/eco.mk $(TOP_ROOT)/flow/common/eco.tcl $(TOP_ROOT)/flow/common/extract.tcl \
    $(TOP_ROOT)/flow/common/rehang.tcl $(TOP_ROOT)/flow/top/trunk_guides.tcl $(TOP_ROOT)/flow/top/detail_route.tcl))

TOP_SYNTH_STALE := $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil
TOP_FLOORPLAN_STALE := $(TOP_SYNTH_STALE) $(TOP_RESULTS)/2_1_floorplan.odb
TOP_PLACE_STALE := $(TOP_FLOORPLAN_STALE) $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
TOP_CTS_STALE := $(TOP_PLACE_STALE) $(TOP_RESULTS)/4_1_cts.odb
TOP_ROUTE_STALE := $(TOP_CTS_STALE) $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_2_route.odb

top-synth: top-views $(TOP_SYNTH_STALE)
	$(TOP) synth

top-floorplan: top-views $(TOP_FLOORPLAN_STALE)
	$(TOP) floorplan

# CI: synthesis to placement, then the placed-design and floorplan checks
top-place: top-views $(TOP_PLACE_STALE)
	$(TOP) place
	$(MAKE) --no-print-directory top-check

top-check:
	for mode in func shift; do \
	    CHECK_STAGE=3_place CHECK_SDC=$(TOP_ROOT)/flow/top/$$mode.sdc \
	        $(TOP) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	        || exit 1; \
	done
	CHECK_STAGE=3_place $(TOP) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/check_plan.tcl RUN_LOG_NAME_STEM=3_check_plan

top-early:
	signoff run signoff/dtof_top.toml --early $(TOP_RESULTS)/3_place.odb

# placement picture for the records
top-image:
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_DEF=$(TOP_WORK)/placement.def \
	    $(TOP) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/image.tcl RUN_LOG_NAME_STEM=image
	klayout -b -r $(TOP_ROOT)/flow/top/image.py -rd placed=$(TOP_WORK)/placement.def \
	    -rd lefs="$$($(TOP) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	    -rd png=$(TOP_WORK)/placement.png

top-cts: top-views $(TOP_CTS_STALE)
	$(TOP) cts

top-route: top-views $(TOP_ROUTE_STALE)
	$(TOP) route

top-finish: top-views $(TOP_ROUTE_STALE)
	$(TOP) finish

# The ECO stage on an already routed database in TOP_WORK, then fill, the
# final report and GDS (how run top-13 was made from top-11's database).
top-eco-again:
	$(TOP) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_run.tcl RUN_LOG_NAME_STEM=eco_again
	$(TOP) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# the clock nets of a database as straight driver-to-load segments
# (CLOCK_ODB, default the tree stage's) into CLOCK_PNG
CLOCK_ODB ?= $(TOP_RESULTS)/4_cts.odb
CLOCK_PNG ?= $(TOP_WORK)/clocks.png
top-clock-image:
	IMAGE_ODB=$(CLOCK_ODB) IMAGE_DUMP=$(TOP_WORK)/clocks.txt openroad -no_init -exit $(TOP_ROOT)/flow/top/clock_dump.tcl
	QT_QPA_PLATFORM=offscreen klayout -b -r $(TOP_ROOT)/flow/top/clock_image.py -rd dump=$(TOP_WORK)/clocks.txt -rd png=$(CLOCK_PNG)
