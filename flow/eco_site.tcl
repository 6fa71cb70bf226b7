# ECO site at the east end of the tile-bank section
# The clipping guard adds its cells beside the gather's sample outputs and the combiner's
# short-range select. Those cells are spread over a box at 35% density and held
# there through global placement, while a placement blockage keeps other logic out. The
# placer's regions do not serve here (the region diverged in global placement). From
# detailed placement on, detail_place.tcl blocks the free stretches between them.

source $::env(PROJECT_DIR)/flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

source $::env(PROJECT_DIR)/flow/eco_members.tcl

# Box: 120 um wide against the east end of the tile banks, centred in the band, high
# enough for the members at 35%
set member_area 0.0
foreach inst $eco_members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set eco_density 0.35
set eco_width 120.0
set eco_height [expr {ceil($member_area / $eco_density / $eco_width / $row_height) * $row_height}]
set banks [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 *u_gather*bank*]
set tile_section_east [expr {[[[lindex $banks end] getBBox] xMax] / double($dbu)}]
set band_bottom [expr {[[[lindex $banks end] getBBox] yMax] / double($dbu) + $band_halo}]
set band_top [expr {[[[lindex $banks 0] getBBox] yMin] / double($dbu) - $band_halo}]
set eco_left [expr {$tile_section_east - $eco_width}]
set eco_bottom [expr {$core_bottom + round((($band_bottom + $band_top - $eco_height) / 2.0 - $core_bottom) / $row_height) * $row_height}]
set eco_top [expr {$eco_bottom + $eco_height}]
set eco_box [list [expr {round($eco_left * $dbu)}] [expr {round($eco_bottom * $dbu)}] \
  [expr {round($tile_section_east * $dbu)}] [expr {round($eco_top * $dbu)}]]
lassign $eco_box box_left box_bottom box_right box_top

# Free stretches of each row in the box, between the taps
set site [expr {round($site_width * $dbu)}]
set tap_margin [expr {6 * $site}]
set stretches {}
set free_length 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $box_bottom || [$row_box yMax] > $box_top} {
    continue
  }
  set row_left [$row_box xMin]
  set left [expr {$row_left + int(ceil(($box_left - $row_left) / double($site))) * $site}]
  set right [expr {$row_left + int(floor(($box_right - $row_left) / double($site))) * $site}]
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst isPlaced] && [$inst_box yMin] == [$row_box yMin] && [$inst_box xMax] > $left && [$inst_box xMin] < $right} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span taken_left taken_right
    # A few sites before each tap, so that a member that repair upsizes does not reach it
    set stretch_right [expr {$taken_left - $tap_margin}]
    if {$stretch_right > $left} {
      lappend stretches [list [$row_box yMin] [$row getOrient] $left $stretch_right]
      incr free_length [expr {$stretch_right - $left}]
    }
    set left [expr {max($left, $taken_right)}]
  }
  if {$right > $left} {
    lappend stretches [list [$row_box yMin] [$row getOrient] $left $right]
    incr free_length [expr {$right - $left}]
  }
}

# Members spread evenly along the stretches, each followed by a gap in proportion to its width
set member_width 0
foreach inst $eco_members {
  incr member_width [[$inst getMaster] getWidth]
}
set spread [expr {0.97 * $free_length / $member_width}]
set queue $eco_members
set carry 0.0
foreach stretch $stretches {
  lassign $stretch y orient x right
  while {[llength $queue]} {
    set width [[[lindex $queue 0] getMaster] getWidth]
    if {$x + $width > $right} {
      break
    }
    set queue [lassign $queue inst]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set carry [expr {$carry + $width * ($spread - 1.0)}]
    set gap [expr {int($carry / $site) * $site}]
    set carry [expr {$carry - $gap}]
    set x [expr {$x + $width + $gap}]
  }
}
if {[llength $queue]} {
  utl::error FLW 906 "ECO site: [llength $queue] members left without room"
}

set eco_blockage [odb::dbBlockage_create $block {*}$eco_box]
set report [open $::env(REPORTS_DIR)/eco_site.rpt w]
puts $report "eco_site [format_um $eco_left] [format_um $eco_bottom] [format_um $tile_section_east] [format_um $eco_top]"
close $report
utl::info FLW 903 "ECO site x [format_um $eco_left] to [format_um $tile_section_east],\
  y [format_um $eco_bottom] to [format_um $eco_top]: $sample_registers sample registers,\
  $select_gates select gates, [format_um $member_area] um2 fixed at [format %.1f [expr {100.0 / $spread}]]% of the free rows"
