# Floorplan geometry and macro lookup, shared by the floorplan, pin and grid scripts

# Kit grid
set site_width 0.46
set row_height 2.72

# SRAM footprints from the kit's LEF
set small_width 479.78
set small_height 397.50
set large_width 683.10
set large_height 416.54

# Keep-outs and strips
set halo 20.0
# Band-face halos are deepened until the area left by macros and halos holds the routed
# cells and taps at 46%. The first routed pass had 0.539 mm2 of them, which needs 1.172 mm2,
# 0.058 mm2 less than 20 um halos leave. The band faces are 4,881 um long, halos included,
# so 32 um a face.
set band_halo 32.0
set strip 30.0
# Channels and edge halos are whole sites, the nearest to 40 um and 20 um
set channel [expr {87 * $site_width}]
set edge_halo [expr {44 * $site_width}]

# The south row of five 256x32 macros sets the core width: 2 x 20.24 + 5 x 479.78 + 4 x 40.02 = 2599.46 um (5651 sites)
set core_width [expr {2 * $edge_halo + 5 * $small_width + 4 * $channel}]
# Two rows, two strips and 40 um of halo each side of a 365 um band give 1300 um: 478 rows, 1300.16 um
set core_height [expr {478 * $row_height}]
# The die is 2:1 with the core 3 rows (8.16 um) above its south edge and 36 sites (16.56 um) east of its west edge
set core_x [expr {36 * $site_width}]
set core_y [expr {3 * $row_height}]
set die_height [expr {$core_height + 2 * $core_y}]
set die_width [expr {2 * $die_height}]

# SRAM edges facing the band sit 0.8 um above a multiple of 6.9 um, where their pins route cleanly
set pin_grid 6.9
set pin_grid_offset 0.8

proc snap_down {value grid offset} {
  return [expr {floor(($value - $offset) / $grid + 1e-9) * $grid + $offset}]
}

proc snap_up {value grid offset} {
  return [expr {ceil(($value - $offset) / $grid - 1e-9) * $grid + $offset}]
}

proc format_um {value} {
  return [format %.3f $value]
}

# Macro lookup: the SRAM instances of one master, whose names match a pattern, in index order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  set result {}
  foreach name $found {
    lappend result [[ord::get_db_block] findInst $name]
  }
  return $result
}

# Outline for the flow's floorplan step
set die_area [list 0 0 [format_um $die_width] [format_um $die_height]]
set core_area [list [format_um $core_x] [format_um $core_y] \
  [format_um [expr {$core_x + $core_width}]] [format_um [expr {$core_y + $core_height}]]]
