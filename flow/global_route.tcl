# Before global routing

# conb_1 abutting some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity held back for the detailed router, set here and not at the floorplan so that
# the placer does not inflate cells by it. The edge strip above D0 and the channels leave
# little room, so only met1, which the cell pins crowd, keeps a reserve: 0.45, 0.35 and
# 0.1 on met1 to met3 left 8,000 overflows after 30 iterations, and 0.2 with 0.05 still
# left 105.
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
