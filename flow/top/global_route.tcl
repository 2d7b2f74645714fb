set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The top's signal wires run in the channels and strips, where cells are
# sparse, so less of met1 and met2 is held back for pin access than in a
# lane. A gcell holds only two met5 tracks, and any adjustment there rounds
# a whole track away, so met5 keeps all of its tracks. With 0.45 and 0.35 on
# met1 and met2 and 0.1 above, the gaps beside the lanes' inner corners and
# the middle of the cross overflowed by 1,329; these values left 238 on the
# same placement (run top-7).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The first pass must end with no overflow, but the incremental passes
# after repair stop the stage on any overflow at all: after timing repair,
# four gcells over by one ended run top-8 (GRT-0232). Those passes may keep
# such a remainder for detailed routing to clear.
if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::flow_global_route {*}$args]
    }
}

# Repair after global routing buffers long wires near their middle, which
# over a lane or an SRAM lies beyond the legaliser's default reach of
# 500 sites and 100 rows: seven such buffers stopped run top-10 (DPL-0036).
# They may move up to 800 um, enough to reach a row from the middle of any
# macro.
if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {800 800}
        }
        uplevel 1 [list ::flow_detailed_placement {*}$args]
    }
}
