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
# ABC's area script, which the lane keeps for its multipliers, breaks the
# top's wide multiplexers into NAND and NOR trees: 24,453 cells against
# 14,567 with the speed script, which maps them to mux2 and mux4 cells and
# placed with the same slack (runs top-5 and top-6).
export ABC_AREA = 0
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
# Repair after placement works to the limits without a margin. With a 45%
# slew and 20% capacitance margin, the first full run of the current flow
# (top-19) added 700 cells, reached global routing at -0.570
# ns and the routed database at -1.064 ns with hold at -0.122 ns; the same
# flow without them (top-20) gave +0.035 ns and -0.294 ns, hold -0.012
# ns. The slew misses that antenna diodes add after routing (1,208 in top-20)
# are the ECO stage's, which sizes drivers from the extracted loads.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
# Legalisation puts each clock gate beside the registers of its enable.
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
# Left to itself the tree builder characterised clkbuf_16 alone and put one
# at every leaf, about ten registers each, with 454 dummy loads to even their
# delays: 21.4 mW of clock cells at tt (estimated at the tree stage, run
# top-28's placement). Leaves of clkbuf_8 carry 32 registers within 100 um,
# about 80 fF, at the 150 ps that the registers' clock pins allow at tt, and
# the post-tree step sizes each leaf to its load instead of dummy loads. The
# tree's own levels keep clkbuf_16 for their long wires. In trial x7 this
# gave 331 clock cells and 11.1 mW, with the registers' arrivals at ss
# spread over 0.49 ns against 0.71 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -sink_clustering_size 32 -sink_clustering_max_diameter 100
# The trunk's clkbuf_16 stand at most 700 um apart. One driving 700 um of
# wire and the next one's input, about 120 fF, switches in 0.22 ns at ss,
# and each stage less on the lanes' branches is a stage less ahead of the
# register tree, whose delay the lanes' own trees set.
export CLOCK_TRUNK_SPAN = 700
# Leaves are sized on placement estimates to 0.02 ns under the ECO's clock
# pin limit at ss, to leave room for the routed wire.
export CTS_LEAF_SLEW_MARGIN = 0.02

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# The first pass keeps a remainder of overflow for detailed routing: in run
# top-10 it stayed between 27 and 29 gcells over by one or two, at the inner
# corners of the banks and in the middle of the cross, through four rounds
# of 30 iterations, and top-9 ended at 138.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antenna repair runs once, in the hook, with a ratio margin and leave to
# keep a remainder of overflow. The flow's own pass ahead of it has neither,
# and its incremental routing of the diodes ran for over an hour on the
# first pass's remainder in top-10.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna.tcl
# The clock's upper nets from 100 um up get guides of their own on met4 and
# met5 (flow/top/trunk_guides.tcl). Global routing had taken the trunks
# through the crowded arm in steps between met3 and met4, 1.44 times their
# reach before the ECO (top-37) and 3.46 times after it (top-36).
export TRUNK_GUIDE_UM = 100

# eco
# The ECO stage times the routed top with both corners extracted by the
# sign-off rules and repairs what is left. On the lane's routed database its
# extraction read setup 34 ps better and hold 2 ps worse than sign-off
# (0.171 against 0.137 ns, 0.003 against 0.005 ns), so a round starts below
# 50 ps of setup or 10 ps of hold, and repairs to 80 and 30 ps.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
# Detailed routing stops after 40 iterations instead of 64. In run top-38
# the first pass held one met4 short between two clock nets from iteration
# 23 on, with the same routes (wire length 2,220,394 um from iteration 20),
# while its stubborn-tile iterations grew to 20, 21 and 67 minutes (43rd,
# 46th, 53rd); it had not ended after 4 hours. A pass that ends with a
# violation leaves it to the antenna and ECO passes that route again, and
# sign-off's DRC judges the result.
export DETAILED_ROUTE_END_ITERATION = 40
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/eco.tcl
export ECO_SETUP_TRIGGER = 0.05
export ECO_SETUP_MARGIN = 0.08
export ECO_HOLD_TRIGGER = 0.01
export ECO_HOLD_MARGIN = 0.03
# Slew is repaired 1% under the SDC's limit. Sign-off read two tree
# buffers 1 and 3 ps over the limit that the ECO, at no margin, had passed
# (top-15); with 3% the first round of top-16's attempts upsized enough
# drivers that detailed routing refused the guides after antenna repair
# (DRT-0352), while at no margin every round routed (top-16, top-18).
export ECO_SLEW_MARGIN = 0.01
# Up to five rounds; the stage stops at the first clean one. In top-21 the
# third round still left 13 slew pins, worst at the input of a buffer that
# the stage had added, which only a further round can size.
export ECO_ROUNDS = 5
# The port registers' clocks are held within 0.4 ns of the clock's mean
# arrival at every corner, 0.1 ns inside sign-off's limit of port skew,
# both measured as sign-off measures them.
export ECO_PORT_SKEW = 0.4
# Register clock pins are held to 0.21 ns at the slow corner, the lane's
# figure for sign-off's 150 ps at tt (its flow SDC). The top's SDC limit
# of 0.75 ns let four leaves reach 152 to 168 ps at tt in top-34.
export ECO_CLOCK_PIN_SLEW = 0.21
# The ECO's reroutes of the clock's upper nets keep the straight guides.
export ECO_GUIDES_TCL = $(TOP_FLOW)/trunk_guides.tcl
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
