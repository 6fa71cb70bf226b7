# Before detailed placement

# conb_1 abutting some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ECO site
# The box's own blockage keeps other logic out through global placement only, and member
# padding let 7 points of repair buffers and diodes in (run 13, 44.2%). From the first
# detailed placement on, every free stretch of a row in the box gets a blockage of its
# own, so the legalizer puts nothing but members there, and the members and taps keep
# their places. Before routing, any other cell found in the box (placer leaks, new clock
# and repair buffers) first moves out across the nearest edge. The clip guard ECO removes
# the blockages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_file [open $::env(REPORTS_DIR)/eco_site.rpt]
lassign [lmap value [lrange [gets $site_file] 1 4] {expr {round($value * $dbu)}}] box_left box_bottom box_right box_top
close $site_file
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] >= $box_left && [$box xMax] <= $box_right
      && [$box yMin] >= $box_bottom && [$box yMax] <= $box_top} {
    odb::dbBlockage_destroy $blockage
  }
}
source $::env(PROJECT_DIR)/flow/eco_members.tcl
set members [dict create]
foreach inst $eco_members {
  dict set members $inst 1
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells out of the box, before routing only
set evicted 0
foreach inst [$block getInsts] {
  set inst_box [$inst getBBox]
  if {[info exists ::eco_site_routed] || [dict exists $members $inst] || [$inst getPlacementStatus] ne "PLACED"
      || [$inst_box xMax] <= $box_left || [$inst_box xMin] >= $box_right
      || [$inst_box yMax] <= $box_bottom || [$inst_box yMin] >= $box_top} {
    continue
  }
  set x [$inst_box xMin]
  set y [$inst_box yMin]
  set moves [list \
    [list [expr {[$inst_box xMax] - $box_left}] [expr {$box_left - [$inst_box getDX]}] $y] \
    [list [expr {$box_right - $x}] $box_right $y] \
    [list [expr {[$inst_box yMax] - $box_bottom}] $x [expr {$box_bottom - [$inst_box getDY]}]] \
    [list [expr {$box_top - $y}] $x $box_top]]
  lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
  $inst setLocation $new_x $new_y
  incr evicted
}

# Blockages over the free stretches between members and fixed cells (taps)
set stretches 0
set free_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $box_bottom || [$row_box yMax] > $box_top} {
    continue
  }
  set row_left [$row_box xMin]
  set site [[$row getSite] getWidth]
  set left [expr {$row_left + int(ceil(($box_left - $row_left) / double($site))) * $site}]
  set right [expr {$row_left + int(floor(($box_right - $row_left) / double($site))) * $site}]
  set taken [list [list $right $right]]
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {([dict exists $members $inst] || [$inst getPlacementStatus] ne "PLACED" || [info exists ::eco_site_routed])
        && [$inst isPlaced] && [$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]
        && [$inst_box xMax] > $left && [$inst_box xMin] < $right} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span taken_left taken_right
    if {$taken_left > $left} {
      odb::dbBlockage_create $block $left [$row_box yMin] $taken_left [$row_box yMax]
      incr stretches
      set free_area [expr {$free_area + ($taken_left - $left) * double([$row_box dy]) / ($dbu * $dbu)}]
    }
    set left [expr {max($left, $taken_right)}]
  }
}
utl::info FLW 907 "ECO site: $evicted cells moved out, $stretches free stretches blocked ([format %.0f $free_area] um2)"
