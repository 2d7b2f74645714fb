# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
