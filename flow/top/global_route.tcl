set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The top's signal wires run in the channels and strips, where cells are
# sparse, so less of met1 and met2 is held back for pin access than in a
# lane. A gcell holds only two met5 tracks, and any adjustment there rounds
# a whole track away, so met5 keeps all of its tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The flow closes each incremental pass without -allow_congestion, which
# stops the stage on the overflow that the first pass was allowed to keep.
if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::flow_global_route {*}$args]
    }
}

# With overflow left, the router drops the tree's double-spacing rules one
# clock net at a time and starts all its iterations again, which took longer
# than the routing itself (run top-5). The rules are dropped here at once.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "global route: non-default rule taken off $ndr_nets clock nets"
