# Before detailed placement

# conb_1 abutting some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ECO site: the blockage goes, and padding on the members keeps the site near 35% density.
# Padding of 0.7 of a member's width each side leaves room for all of them; 0.8 did not.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
source $::env(PROJECT_DIR)/flow/eco_members.tcl
foreach inst $eco_members {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  set master [$inst getMaster]
  set sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  set padding [expr {int(0.7 * $sites)}]
  set_placement_padding -instances [get_cells [$inst getName]] -left $padding -right $padding
}
