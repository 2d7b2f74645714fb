set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserving more of the lower layers here, rather than in the floorplan,
# roughly halves detailed routing, and the placer never sees the setting.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "met5"} {
    set_global_routing_layer_adjustment met5 0.15
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
