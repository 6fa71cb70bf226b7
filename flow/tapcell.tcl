# Rows outside the macros and their halos, then well taps

source $::env(PROJECT_DIR)/flow/setup.tcl

cut_rows -halo_width_x $halo -halo_width_y $halo

# Band-face halos deeper than the 20 um that cut_rows leaves
# The rows under each macro's band face, halo to halo, are cut to the depth set in setup.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($halo * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo * $dbu)}]
  if {[$box yMin] > $core_middle} {
    lappend keep_outs [list $x1 [expr {[$box yMin] - round($band_halo * $dbu)}] $x2 [$box yMin]]
  } else {
    lappend keep_outs [list $x1 [$box yMax] $x2 [expr {[$box yMax] + round($band_halo * $dbu)}]]
  }
}

set cut 0
foreach keep_out $keep_outs {
  lassign $keep_out x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$left + int(ceil(double($x2 - $left) / $site_width)) * $site_width}]
    set east_sites [expr {($right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
}
utl::info FLW 951 "$cut rows cut for band-face halos of [format_um $band_halo] um"

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
