export DESIGN_NAME = dtof_lane
export DESIGN_NICKNAME = dtof_lane
export PLATFORM = sky130hd

export LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_FLOW := $(abspath $(LANE_FLOW)/../common)
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/rc.tcl
export SDC_FILE = $(LANE_FLOW)/flow.sdc

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants must cross the kept module boundaries. Without it, the unused
# pass bit of a 17-lag lane (tied low) drove 35 gates through a clkinv_1 that
# no repair touches, at 2.4 ns of slew in the slow corner.
export SYNTH_OPT_HIER = 1
# The stock adder map builds each 8x8 product from a ripple of full adders,
# about 1 ns each at the slow corner, and missed by 4.2 ns at placement.
# ABC maps the arithmetic for delay instead, for twice the cells.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
export CORE_UTILIZATION = 50
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export SCAN_CHAINS = 2

# placement
export PLACE_DENSITY = 0.60
# Left to choose, buffer_ports puts clkdlybuf4s15_1 on every port, a delay
# cell that costs 0.6 ns at the slow corner.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# Antenna diodes added after repair pushed a few nets 0.4% past the slew
# limit and one flop output 1% past its capacitance limit at the slow corner.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_FLOW)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/antenna.tcl
# The final report extracts once for both corners, so it takes the nominal
# rules. The views extract each corner with its own.
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
