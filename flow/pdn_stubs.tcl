# Met3 stubs from the channel straps into the SRAM supply rings
# The SRAM rings are met4 columns just inside each side face, vssd1 outside and vccd1
# inside. Every channel's pair has the same order, so each face takes stubs only from the
# rail whose strap is nearer, and the other rail comes in on the opposite face. A stub that
# ran under the other rail's strap would meet that strap's via stacks on met3. Stubs sit at
# heights where the macro's GDS has no met3 of its own within 7 um of the face. The LEF
# obstructs that whole strip, so the stubs rely on the GDS, not the abstract.

source $::env(PROJECT_DIR)/flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set cut [$tech findVia M3M4_PR]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

# Straps end at the halo edge
# pdngen stops the met4 straps on the macro faces, where the SRAM pins are. Each strap that
# meets a macro's top or bottom face is cut back to the face's halo (the band-face halo
# facing the band), and the vias under the cut part go with it, so the pins keep their access.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set south_half [expr {[$box yMax] < $core_middle}]
  set below [expr {round(($south_half ? $halo : $band_halo) * $dbu)}]
  set above [expr {round(($south_half ? $band_halo : $halo) * $dbu)}]
  lappend keepouts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
    [expr {[$box yMin] - $below}] [expr {[$box yMax] + $above}]]
}
set cut_straps 0
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set removed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      foreach keepout $keepouts {
        lassign $keepout left right bottom top low high
        if {$x2 <= $left || $x1 >= $right || $y2 <= $low || $y1 >= $high} {
          continue
        }
        # pdngen's cut may overlap the face by a fraction of a micron
        set overlap [expr {round(0.5 * $dbu)}]
        if {$y1 >= $top - $overlap} {
          lappend removed [list $x1 $y1 $x2 $high]
          set y1 $high
        } elseif {$y2 <= $bottom + $overlap} {
          lappend removed [list $x1 $low $x2 $y2]
          set y2 $low
        } else {
          utl::error FLW 913 "$net_name strap at x [expr {$x1 / double($dbu)}] runs over a macro"
        }
      }
      if {$y1 != [$box yMin] || $y2 != [$box yMax]} {
        odb::dbSBox_destroy $box
        if {$y2 > $y1} {
          odb::dbSBox_create $swire $met4 $x1 $y1 $x2 $y2 STRIPE
        }
        incr cut_straps
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach span $removed {
        lassign $span x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# The block's supply pins are the met4 straps, so each pin shape is cut back the same way.
# In run 12 and 13 the pins kept the whole strap, and the router met them at the SRAM faces.
set cut_pins 0
foreach net_name {VPWR VGND} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set original [list $y1 $y2]
    if {$layer eq $met4} {
      foreach keepout $keepouts {
        lassign $keepout left right bottom top low high
        if {$x2 <= $left || $x1 >= $right || $y2 <= $low || $y1 >= $high} {
          continue
        }
        set overlap [expr {round(0.5 * $dbu)}]
        if {$y1 >= $top - $overlap} {
          set y1 $high
        } elseif {$y2 <= $bottom + $overlap} {
          set y2 $low
        } else {
          utl::error FLW 918 "$net_name pin at x [expr {$x1 / double($dbu)}] runs over a macro"
        }
      }
    }
    if {[list $y1 $y2] ne $original} {
      incr cut_pins
    }
    if {$y2 > $y1} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
  }
}
utl::info FLW 914 "$cut_straps met4 straps and $cut_pins supply pin shapes cut back to the macro halos"

# Stub pair centres, in the macro's own y from its LEF origin
set stub_rows [dict create \
  sky130_sram_1kbyte_1rw1r_32x256_8 {48.47 132.79 257.91 367.05} \
  sky130_sram_2kbyte_1rw1r_32x512_8 {56.97 132.11 258.25 375.55}]
set stub_width 1.5
set stub_offset 1.3

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Vias in a 3 x 3 array at pitch 0.4 um
proc via_array {swire cut x y} {
  foreach dx {-0.4 0 0.4} {
    foreach dy {-0.4 0 0.4} {
      odb::dbSBox_create $swire $cut [um [expr {$x + $dx}]] [um [expr {$y + $dy}]] STRIPE
    }
  }
}

# Widest met4 strap of a net between two x limits, by its centre
proc channel_strap {net left right} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_width 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} {
        continue
      }
      set x1 [expr {[$box xMin] / double($dbu)}]
      set x2 [expr {[$box xMax] / double($dbu)}]
      if {$x1 >= $left && $x2 <= $right && $x2 - $x1 > $best_width} {
        set best [expr {($x1 + $x2) / 2.0}]
        set best_width [expr {$x2 - $x1}]
      }
    }
  }
  return $best
}

# Ring columns of a supply pin: met4 boxes in the macro's x
proc ring_columns {master pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real $columns]
}

set supply [dict create vssd1 [$block findNet VGND] vccd1 [$block findNet VPWR]]
set stub_count 0
set face_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  foreach side {west east} {
    # The rail whose strap is nearer the face
    set nearest {}
    foreach pin {vccd1 vssd1} {
      set net [dict get $supply $pin]
      if {$side eq "west"} {
        set strap [channel_strap $net [expr {$left - 42.0}] $left]
      } else {
        set strap [channel_strap $net $right [expr {$right + 42.0}]]
      }
      if {$strap eq ""} {
        utl::error FLW 911 "no [$net getName] strap beside the $side face of [$inst getName]"
      }
      set distance [expr {$side eq "west" ? $left - $strap : $strap - $right}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $pin $strap $distance]
      }
    }
    lassign $nearest pin strap
    dict set face_pins [$inst getName] $side $pin
    set net [dict get $supply $pin]
    set swire [odb::dbSWire_create $net ROUTED]
    lassign [ring_columns $master $pin] west_column east_column
    set column [expr {$left + ($side eq "west" ? $west_column : $east_column)}]

    # Two stubs a row, either side of the row's centre
    foreach row [dict get $stub_rows [$master getName]] {
      set centre [expr {[$inst getOrient] eq "MX" ? $bottom + $height - $row : $bottom + $row}]
      foreach shift [list -$stub_offset $stub_offset] {
        set y [expr {$centre + $shift}]
        set x1 [expr {min($strap, $column) - 0.75}]
        set x2 [expr {max($strap, $column) + 0.75}]
        odb::dbSBox_create $swire $met3 [um $x1] [um [expr {$y - $stub_width / 2.0}]] \
          [um $x2] [um [expr {$y + $stub_width / 2.0}]] STRIPE
        via_array $swire $cut $strap $y
        via_array $swire $cut $column $y
        incr stub_count
      }
    }
  }
}
dict for {name faces} $face_pins {
  if {[dict get $faces west] eq [dict get $faces east]} {
    utl::error FLW 917 "$name: both faces are nearest to [dict get $faces west], so one rail has no stub"
  }
}
utl::info FLW 912 "$stub_count supply stubs into the SRAM rings"

source $::env(PROJECT_DIR)/flow/pdn_check.tcl
