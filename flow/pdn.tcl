# Block grid on met1 and met4, with stubs into the SRAM supply rings

source $::env(PROJECT_DIR)/flow/setup.tcl

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Channels and edge halos of both rows, west to east, from the placed macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend rows [$inst getOrient] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set gaps {}
dict for {orient spans} $rows {
  set spans [lsort -real -index 0 $spans]
  set edge $core_left
  foreach span $spans {
    lappend gaps [list $edge [lindex $span 0]]
    set edge [lindex $span 1]
  }
  # East of the last macro: the east edge halo, or on the north row the halo facing the pocket
  lappend gaps [list $edge [expr {min($edge + $edge_halo, $core_right)}]]
}

# Strap widths
set channel_strap_width 3.2
set channel_strap_spacing 2.0
set band_strap_width 1.6
set band_strap_spacing 1.6
set band_strap_pitch 60.0

define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# A VPWR and VGND pair down the middle of every channel and edge halo
set pair_width [expr {2 * $channel_strap_width + $channel_strap_spacing}]
foreach gap $gaps {
  lassign $gap left right
  set offset [expr {($left + $right - $pair_width) / 2.0 - $core_left}]
  add_pdn_stripe -grid core -layer met4 -width $channel_strap_width -spacing $channel_strap_spacing \
    -offset [format_um $offset] -pitch [format_um $core_width] -number_of_straps 1
}

# Band, pocket and strip straps at a regular pitch, leaving the channels to their own pair
set band_pair [expr {2 * $band_strap_width + $band_strap_spacing}]
for {set x [expr {$core_left + $band_strap_pitch / 2.0}]} {$x + $band_pair < $core_right} {set x [expr {$x + $band_strap_pitch}]} {
  set clear 1
  foreach gap $gaps {
    if {$x + $band_pair > [lindex $gap 0] - 2.0 && $x < [lindex $gap 1] + 2.0} {
      set clear 0
    }
  }
  if {$clear} {
    add_pdn_stripe -grid core -layer met4 -width $band_strap_width -spacing $band_strap_spacing \
      -offset [format_um [expr {$x - $core_left}]] -pitch [format_um $core_width] -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers {met1 met4}
