# Nets along each channel between the macros, against its free vertical tracks, and the
# band's horizontal use
# A net counts where one of its route guides on met2 or met4 crosses the channel's middle.
# Free tracks are the met2 and met4 tracks inside the channel, less those within 0.4 um of
# a supply wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Channels: edge halos and the gaps between neighbours in each row
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set side [expr {[[$inst getBBox] yMin] > $core_middle ? "north" : "south"}]
    dict lappend rows $side [list [[$inst getBBox] xMin] $inst]
  }
}
set channels {}
foreach side {north south} {
  set macros [lmap item [lsort -integer -index 0 [dict get $rows $side]] {lindex $item 1}]
  set letter [string toupper [string index $side 0]]
  set left [$core xMin]
  set index 0
  foreach inst [concat $macros [list ""]] {
    set right [expr {$inst eq "" ? [$core xMax] : [[$inst getBBox] xMin]}]
    set reference [expr {$inst eq "" ? [lindex $macros end] : $inst}]
    set bottom [[$reference getBBox] yMin]
    set top [[$reference getBBox] yMax]
    if {$right - $left > 0 && $right - $left < round(60 * $dbu)} {
      set name [expr {$index == 0 ? "${letter}W" : ($inst eq "" ? "${letter}E" : "$letter$index")}]
      lappend channels [list $name $left $right $bottom $top]
    }
    if {$inst ne ""} {
      set left [[$inst getBBox] xMax]
    }
    incr index
  }
}

# Supply wires on met4
set met4 [$tech findLayer met4]
set met2 [$tech findLayer met2]
set supply_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $met4} {
        lappend supply_boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc free_tracks {layer left right spacing supply_boxes} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set count 0
  foreach x [$grid getGridX] {
    if {$x <= $left || $x >= $right} {
      continue
    }
    set blocked 0
    foreach box $supply_boxes {
      if {$x > [lindex $box 0] - $spacing && $x < [lindex $box 1] + $spacing} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr count
    }
  }
  return $count
}

# Guides by net
set usage [dict create]
foreach channel $channels {
  dict set usage [lindex $channel 0] 0
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set crossed {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ne $met2 && $layer ne $met4} {
      continue
    }
    set box [$guide getBox]
    foreach channel $channels {
      lassign $channel name left right bottom top
      set middle [expr {($bottom + $top) / 2}]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] <= $middle && [$box yMax] >= $middle} {
        dict set crossed $name 1
      }
    }
  }
  foreach name [dict keys $crossed] {
    dict incr usage $name
  }
}

set spacing [expr {round(0.4 * $dbu)}]
set report [open $::env(REPORTS_DIR)/channels.rpt w]
puts $report [format "%-8s %9s %6s %6s %6s"  channel width_um nets tracks use]
foreach channel $channels {
  lassign $channel name left right bottom top
  set tracks [expr {[free_tracks $met2 $left $right 0 {}] + [free_tracks $met4 $left $right $spacing $supply_boxes]}]
  set nets [dict get $usage $name]
  set line [format "%-8s %9.2f %6d %6d %5.0f%%" $name [expr {($right - $left) / double($dbu)}] $nets $tracks \
    [expr {100.0 * $nets / max($tracks, 1)}]]
  puts $report $line
  puts "channel $line"
}
close $report

# Band between the rows: nets crossing north-south cuts on met1 and met3, against the
# horizontal tracks of each layer between the rows
set met1 [$tech findLayer met1]
set met3 [$tech findLayer met3]
set band_bottom 0
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > $core_middle} {
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
}
set cuts {}
for {set x [expr {[$core xMin] + round(130 * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round(260 * $dbu)}]} {
  lappend cuts $x
}
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ne $met1 && $layer ne $met3} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {
      continue
    }
    foreach x $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set seen "[$layer getName],$x" 1
      }
    }
  }
  foreach key [dict keys $seen] {
    dict incr crossing $key
  }
}
set report [open $::env(REPORTS_DIR)/channels.rpt a]
foreach layer [list $met1 $met3] {
  set tracks 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y > $band_bottom && $y < $band_top} {
      incr tracks
    }
  }
  set uses {}
  foreach x $cuts {
    set key "[$layer getName],$x"
    lappend uses [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : 0}]
  }
  set line [format "band %s: %d tracks between the rows, nets across each 260 um cut %s, at most %.0f%%" \
    [$layer getName] $tracks [join $uses /] [expr {100.0 * [tcl::mathfunc::max {*}$uses] / max($tracks, 1)}]]
  puts $report $line
  puts $line
}
close $report
