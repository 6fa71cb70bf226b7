# Registers at the SRAM pins, after global placement
# Read data leaves a macro after the falling edge, so a register that captures a read pin
# is moved to the pin, just outside the halo. A register whose output reaches the pins of
# one macro alone (addresses, write data, masks), or a port 1 address pin, is moved to the
# middle of those pins. Port 1 address pins lie mostly on the port 0 face, so those registers
# land in the edge strip.
# Detailed placement then legalizes them beside the spot.

source $::env(PROJECT_DIR)/flow/setup.tcl
set ::macro_halo $halo
set ::macro_band_halo $band_halo
set ::macro_row_height $row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sky130_fd_sc_hd__buf_* $master] || [string match sky130_fd_sc_hd__clkbuf_* $master]}]
}

# Spot for a pin: out from its face by the halo and half a row, or for a pin on a side face,
# along the face to the nearer row end
proc pin_spot {macro iterm} {
  set halo $::macro_halo
  set band_halo $::macro_band_halo
  set row_height $::macro_row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set core_middle [expr {([[[ord::get_db_block] getCoreArea] yMin] + [[[ord::get_db_block] getCoreArea] yMax]) / 2.0 / $dbu}]
  set north [expr {$bottom > $core_middle}]
  set below [expr {($north ? $band_halo : $halo) + $row_height}]
  set above [expr {($north ? $halo : $band_halo) + $row_height}]
  # The face is the macro edge that the pin shape touches
  if {[$pin yMin] <= [$box yMin]} {
    return [list $x [expr {$bottom - $below}]]
  }
  if {[$pin yMax] >= [$box yMax]} {
    return [list $x [expr {$top + $above}]]
  }
  set x [expr {[$pin xMin] <= [$box xMin] ? $left + $row_height : $right - $row_height}]
  if {$y - $bottom < $top - $y} {
    return [list $x [expr {$bottom - $below}]]
  }
  return [list $x [expr {$top + $above}]]
}

# Through buffers, forward to the loads of a net, or backward to its driver
proc net_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![is_register $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc net_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc place_at {inst spot} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  lassign $spot x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set captures 0
set drivers 0
set moved [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }

  # Read-data capture registers
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [net_loads [$iterm getNet]] {
      set inst [$load getInst]
      if {[is_register $inst] && [[$load getMTerm] getName] eq "D" && ![dict exists $moved $inst]} {
        place_at $inst [pin_spot $macro $iterm]
        dict set moved $inst 1
        incr captures
      }
    }
  }

  # Registers that drive only this macro's pins
  set spots [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![is_register [$driver getInst]]} {
      continue
    }
    dict lappend spots [$driver getInst] [pin_spot $macro $iterm]
  }
  dict for {inst pin_spots} $spots {
    if {[dict exists $moved $inst]} {
      continue
    }
    set only_here 1
    set port1_address 0
    foreach load [net_loads [[$inst findITerm Q] getNet]] {
      if {[$load getInst] eq $macro && [string match addr1* [[$load getMTerm] getName]]} {
        set port1_address 1
      } elseif {[$load getInst] ne $macro && [$load getInst] ne $inst} {
        set only_here 0
      }
    }
    if {!$only_here && !$port1_address} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach spot $pin_spots {
      set x [expr {$x + [lindex $spot 0]}]
      set y [expr {$y + [lindex $spot 1]}]
    }
    place_at $inst [list [expr {$x / [llength $pin_spots]}] [expr {$y / [llength $pin_spots]}]]
    dict set moved $inst 1
    incr drivers
  }
}
utl::info FLW 971 "$captures read-data capture registers and $drivers macro input registers moved to their pins"
