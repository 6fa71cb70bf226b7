# Route guides written here, for the last-fix stage (route_fix.tcl) and the clip guard ECO
# (eco.tcl)
#
# On a routed database the global router's incremental routes see the band's detailed
# wires as full, and send the nets that they route again far around it: in run 20's ECO
# revision the guide of gather_samples[79], whose four pins lie within 50 by 45 um, ran up
# to 160 um north and west and back, and the detailed route followed it (993 um of wire,
# 47 um in the base). In run 21 the guide of an SRAM read net whose load sits 35 um above
# its pin ran 200 um west along the strip, up the channel and back. The detailed router,
# which can move other nets' wires, finds room nearer; these procedures give it guides that
# let it look there.

set guide_step [expr {[lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1] \
  - [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 0]}]
proc gcell_floor {value} {
  return [expr {($value / $::guide_step) * $::guide_step}]
}
# A guide on one layer over the gcells from (x0, y0) to (x1, y1), in database units
proc add_guide {net layer x0 y0 x1 y1 {term 0}} {
  set step $::guide_step
  set layer [[ord::get_db_tech] findLayer $layer]
  set box [odb::new_Rect [gcell_floor [expr {min($x0, $x1)}]] [gcell_floor [expr {min($y0, $y1)}]] \
    [expr {[gcell_floor [expr {max($x0, $x1)}]] + $step}] [expr {[gcell_floor [expr {max($y0, $y1)}]] + $step}]]
  set made [odb::dbGuide_create $net $layer $layer $box 0]
  $made setIsConnectedToTerm $term
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose guides run more than three times their pins' half perimeter and 20 gcells
# more get guides over that box on met1 to met4 instead, grown by one gcell on each side,
# and a guide on each pin's gcell on its layer. Returns the names of the nets changed.
proc straighten_guides {nets} {
  set step $::guide_step
  set changed {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_center $iterm]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} {
      continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set x0 [lindex $xs 0]
    set x1 [lindex $xs end]
    set y0 [lindex $ys 0]
    set y1 [lindex $ys end]
    # Guide length along the runs, leaving out the one-gcell guides of vias and pins
    set guided 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr guided [expr {[$box dx] + [$box dy] - 2 * $step}]
    }
    if {$guided <= 3 * (($x1 - $x0) + ($y1 - $y0)) + 20 * $step} {
      continue
    }
    $net clearGuides
    foreach layer {met1 met2 met3 met4} {
      add_guide $net $layer [expr {$x0 - $step}] [expr {$y0 - $step}] [expr {$x1 + $step}] [expr {$y1 + $step}]
    }
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] x y
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] ni $layers} {
            lappend layers [[$shape getTechLayer] getName]
          }
        }
      }
      foreach layer $layers {
        add_guide $net $layer $x $y $x $y 1
      }
    }
    lappend changed [$net getName]
  }
  return $changed
}
