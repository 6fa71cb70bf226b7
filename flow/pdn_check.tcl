# Supply wiring against the SRAM pins, run on the grid before anything is placed
# Sourced at the end of pdn_stubs.tcl, and on its own with ODB set to any database. It
# stops with an error when a VPWR or VGND shape or pin on met3 or met4 lies in front of an SRAM
# signal pin (within the face's halo), when a met3 stub crosses the other rail's met4
# strap, or when shapes of the two rails touch on one layer.

if {[info exists ::env(ODB)] && [ord::get_db_block] eq "NULL"} {
  read_db $::env(ODB)
}
source $::env(PROJECT_DIR)/flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set bin_size [expr {50 * $dbu}]
set spacing [expr {round(0.3 * $dbu)}]

# Supply shapes on met3 and met4, binned along x
set shapes [dict create]
proc add_shape {layer net x1 y1 x2 y2 kind} {
  upvar shapes shapes bin_size bin_size
  for {set bin [expr {$x1 / $bin_size}]} {$bin <= $x2 / $bin_size} {incr bin} {
    dict lappend shapes "$layer,$bin" [list $net $x1 $y1 $x2 $y2 $kind]
  }
}
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {met3 met4}} {
          add_shape $layer $net_name $x1 $y1 $x2 $y2 wire
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        if {$layer in {met3 met4}} {
          add_shape $layer $net_name $x1 $y1 $x2 $y2 via
        }
      }
    }
  }
}

# The supply pins on met4 too, which the router sees like the straps
foreach net_name {VPWR VGND} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {met3 met4}} {
        add_shape $layer $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin
      }
    }
  }
}

proc overlapping {layer x1 y1 x2 y2} {
  upvar shapes shapes bin_size bin_size
  set found {}
  for {set bin [expr {$x1 / $bin_size}]} {$bin <= $x2 / $bin_size} {incr bin} {
    if {![dict exists $shapes "$layer,$bin"]} {
      continue
    }
    foreach shape [dict get $shapes "$layer,$bin"] {
      lassign $shape net sx1 sy1 sx2 sy2
      if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
        lappend found $shape
      }
    }
  }
  return [lsort -unique $found]
}

set failures {}
proc fail {message} {
  upvar failures failures
  puts "pdn_check: $message"
  lappend failures $message
}
proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Pin access: the pin, widened by the spacing rule and carried out through the halo
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set south_half [expr {[$box yMax] < $core_middle}]
  set below [expr {round(($south_half ? $halo : $band_halo) * $dbu)}]
  set above [expr {round(($south_half ? $band_halo : $halo) * $dbu)}]
  set side [expr {round($halo * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    # SRAM pins are single rectangles, so the terminal's box is the pin
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {$layer ni {met3 met4}} {
        continue
      }
      set pin_box [$iterm getBBox]
      lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x1 y1 x2 y2
      incr pins
      if {$y1 <= [$box yMin]} {
        set access [list [expr {$x1 - $spacing}] [expr {$y1 - $below + 1}] [expr {$x2 + $spacing}] $y2]
      } elseif {$y2 >= [$box yMax]} {
        set access [list [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] [expr {$y2 + $above - 1}]]
      } elseif {$x1 <= [$box xMin]} {
        set access [list [expr {$x1 - $side + 1}] [expr {$y1 - $spacing}] $x2 [expr {$y2 + $spacing}]]
      } else {
        set access [list $x1 [expr {$y1 - $spacing}] [expr {$x2 + $side - 1}] [expr {$y2 + $spacing}]]
      }
      foreach shape [overlapping $layer {*}$access] {
        lassign $shape net sx1 sy1 sx2 sy2 kind
        fail "$net $layer $kind ([um $sx1] [um $sy1] [um $sx2] [um $sy2]) in front of\
          [$inst getName]/[[$iterm getMTerm] getName] ([um $x1] [um $y1])"
      }
    }
  }
}

# Stubs against the other rail, and the two rails against each other
set checked 0
dict for {key list} $shapes {
  lassign [split $key ,] layer bin
  foreach shape $list {
    lassign $shape net x1 y1 x2 y2 kind
    set other [expr {$net eq "VPWR" ? "VGND" : "VPWR"}]
    if {$bin != $x1 / $bin_size} {
      continue
    }
    incr checked
    set grown [list [expr {$x1 - $spacing + 1}] [expr {$y1 - $spacing + 1}] [expr {$x2 + $spacing - 1}] [expr {$y2 + $spacing - 1}]]
    foreach touch [overlapping $layer {*}$grown] {
      if {[lindex $touch 0] eq $other} {
        fail "$net $layer $kind ([um $x1] [um $y1]) within spacing of $other ([um [lindex $touch 1]] [um [lindex $touch 2]])"
      }
    }
    if {$layer eq "met3" && $kind eq "wire"} {
      foreach strap [overlapping met4 $x1 $y1 $x2 $y2] {
        lassign $strap strap_net sx1 sy1 sx2 sy2 strap_kind
        if {$strap_net eq $other && $strap_kind eq "wire"} {
          fail "$net stub ([um $x1] [um $y1] to [um $x2]) crosses the $other strap at x [um $sx1]"
        }
      }
    }
  }
}

if {[llength $failures]} {
  utl::error FLW 915 "pdn_check: [llength $failures] faults in the supply wiring against the SRAM pins"
}
utl::info FLW 916 "pdn_check: $pins SRAM pin shapes and $checked supply shapes on met3 and met4 clear"
