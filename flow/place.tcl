# Before global placement

# conb_1 abutting some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source $::env(PROJECT_DIR)/flow/eco_site.tcl
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
