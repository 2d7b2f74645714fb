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
# Release 1.0 sized the outline at 625.6 um, and the top's floorplan and the
# pin plans are built on it. The clock gates of release 1.1 turn enable
# flops into plain ones, and 50% of the smaller cell area would give 620.16
# um, so the outline is held at 49% starting utilization.
export LANE_OUTLINE = 625.6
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
# Legalisation puts each clock gate beside the registers of its enable.
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_FLOW)/padding.tcl
# Left to choose, the tree builder takes the strongest clock buffer for
# every level and leaf and evens the leaves out with dummy loads. In release
# 1.0 that gave 322 clkbuf_16, one for about eight registers, and 6.4 of the
# tree's 7.3 mW in the workload at tt. The sizes below follow the loads and
# sign-off's limit of 150 ps at the register clock pins at tt, which is
# about 0.23 ns at ss for a clkbuf_4 leaf.
# Trunk levels and repeaters take clkbuf_8. The root's clkbuf_16 also goes
# at the trunk's last level, which feeds the leaves, and into the latency
# balance between the gated and free trees.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
# A clkbuf_4 leaf reaches 150 ps at tt with 47 fF. Ten clock pins of 1.7 fF
# and about 100 um of wire at 0.18 fF/um load it with 35 fF.
export CTS_CLUSTER_SIZE = 10
# 40 um keeps a ten-register cluster's wire near 100 um.
export CTS_CLUSTER_DIAMETER = 40
# A clkbuf_8 keeps 0.23 ns at ss up to about 80 fF, some 400 um of met3 and
# met4. 300 um leaves room for the next stage's input and the wire's detour.
export CTS_BUF_DISTANCE = 300
# CTS_ARGS replaces the settings above, so they are repeated as flags. The
# dummy loads balanced the clkbuf_16 leaves and cost 1 mW in release 1.0.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_4 \
    -buf_list "$(CTS_BUF_LIST)" -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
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

# eco
# The ECO stage times the routed lane with both corners extracted by the
# sign-off rules and repairs what is left. Release 1.0 signed off with
# 0.005 ns of hold, and the ECO's extraction read hold 2 ps worse than
# sign-off there, so a round starts below 40 ps of hold and repairs to 50.
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/eco.tcl
export ECO_SETUP_TRIGGER = 0.05
export ECO_SETUP_MARGIN = 0.08
export ECO_HOLD_TRIGGER = 0.04
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 0.01
export ECO_ROUNDS = 3
# Hold repair leaves the event inputs short, whose registers stand after
# the mean clock arrival that their input delay counts from. A
# dlygate4sd1_1 adds 0.11 ns at ff and 0.33 ns at ss.
export ECO_HOLD_CELL = sky130_fd_sc_hd__dlygate4sd1_1
# Registers stay where the tree builder hung them, as in the runs that set
# the margins above.
export ECO_REHANG_UM = 0
# Sign-off allows the lane's port registers 0.3 ns from their mean clock
# arrival at ss. One write-back register on the controller's gated clock
# stood 0.314 ns early in the first gated run, so the stage moves any port
# register beyond 0.25 ns to a leaf of its own gate's tree near the mean.
export ECO_PORT_SKEW = 0.25
