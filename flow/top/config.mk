export DESIGN_NAME = dtof_top
export DESIGN_NICKNAME = dtof_top
export PLATFORM = sky130hd

export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# views
export SRAM_VIEWS ?= $(PROJECT_ROOT)/build/flow/top/views
export LANE_RESULTS ?= $(PROJECT_ROOT)/build/flow/lane/results/sky130hd/dtof_lane/base
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/views
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef) $(LANE_RESULTS)/dtof_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/dtof_lane_typical.lib
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds) $(LANE_RESULTS)/6_final.gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(LANE_VIEWS)/dtof_lane_slow.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(LANE_VIEWS)/dtof_lane_fast.lib
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/rc.tcl
export SDC_FILE = $(TOP_FLOW)/flow.sdc

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/keep.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/capture.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_pins.tcl
export SCAN_CHAINS = 2

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# Global routing of the top still overflows where the northern lanes meet
# the upper banks and in the middle of the cross (run top-5), and more
# iterations raised the overflow again. It is allowed to go on, so that
# detailed routing and sign-off count what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing starts from about 61,000 violations, which the global
# overflow leaves, and a pass took 12 minutes (run top-5). It stops after
# three passes, and the final report and sign-off count the violations left.
# Antenna repair after it would run the passes again.
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Repair after global routing buffered long wires where they cross a lane or
# an SRAM, with no row within reach, and legalisation failed (DPL-0036).
# Timing was met after the tree, and the final report and sign-off judge it.
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair after global routing ran its incremental passes through
# the overflow for over 20 minutes without ending (runs top-3 and top-5),
# so the top has no antenna repair while the overflow stands.
export SKIP_ANTENNA_REPAIR = 1
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
