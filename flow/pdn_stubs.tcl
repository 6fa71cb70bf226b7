# Met3 stubs from the channel straps into the SRAM supply rings
# The SRAM rings are met4 columns just inside each side face. Each side takes four pairs
# of stubs, one to vssd1 (outer column) and one to vccd1 (inner column), at heights where
# the macro's GDS has no met3 of its own within 7 um of the face. The LEF obstructs that
# whole strip, so the stubs rely on the GDS, not the abstract.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set cut [$tech findVia M3M4_PR]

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

  dict for {pin net} $supply {
    set swire [odb::dbSWire_create $net ROUTED]
    # Outer stub below the pair centre for vssd1, above it for vccd1
    set shift [expr {$pin eq "vssd1" ? -$stub_offset : $stub_offset}]
    lassign [ring_columns $master $pin] west_column east_column
    foreach side {west east} {
      if {$side eq "west"} {
        set strap [channel_strap $net [expr {$left - 42.0}] $left]
        set column [expr {$left + $west_column}]
      } else {
        set strap [channel_strap $net $right [expr {$right + 42.0}]]
        set column [expr {$left + $east_column}]
      }
      if {$strap eq ""} {
        utl::error FLW 911 "no [$net getName] strap beside the $side face of [$inst getName]"
      }
      foreach row [dict get $stub_rows [$master getName]] {
        set centre [expr {[$inst getOrient] eq "MX" ? $bottom + $height - $row : $bottom + $row}]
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
utl::info FLW 912 "$stub_count supply stubs into the SRAM rings"
