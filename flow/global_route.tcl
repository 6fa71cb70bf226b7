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

# scan_en is free in the flow's constraints, so its paths to the clk_reg chain fall under
# the 12.5 ns bound between the clocks and read about -1.7 ns through the 6,000-load enable
# tree. Sign-off never sees them: func holds scan_en at 0 and shift times them against its
# own 40 ns clocks. Repair spent most of its time here, so they are left out from now on.
set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_reg]
