# After the clock tree

source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# SRAM clock pins onto the register tree
# Each pin joins the leaf net nearest to it among those that the tree built from the pin's
# own clock net, through clock buffers only, so an SRAM never sits behind a clock gate.
# A pin more than 100 um from that leaf's driver gets a clock buffer of its own beside it,
# so that the long branch does not set the slew at the macro.
set block [ord::get_db_block]
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__buf_* $master])
          && [$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set sram_buffers 0
set far_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $root
  set best_distance -1
  foreach leaf [tree_leaves $root] {
    set location [net_driver_location $leaf]
    if {![llength $location]} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best_distance > 100000} {
    lappend far_pins [list $pin_name [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
  }
  utl::info FLW 982 "$pin_name on [$best getName], driver [format %.0f [expr {$best_distance / 1000.0}]] um away"
}

# Connections made in the database leave the estimated parasitics stale, and the resizer's
# buffer insertion refuses to start on them (EST-0104), so they are estimated again first.
estimate_parasitics -placement
foreach far $far_pins {
  lassign $far pin_name x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $pin_name] -location [list $x $y] \
    -buffer_name sram_clock_buffer_$sram_buffers -net_name sram_clock_$sram_buffers
  incr sram_buffers
}
utl::info FLW 983 "$sram_buffers SRAM clock pins buffered beside the macro"

# Clock ports buffered at the pin
# The tree's root buffer sits near the centre of its sinks, so the port drove about
# 1.3 mm of wire to it, and with the constraints' buf_4 driving cell that wire was 1.0 ns
# of the 5.9 ns insertion delay at ss (run 12). A clkbuf_16 beside each clock pin now
# drives it.
set core [$block getCoreArea]
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 5000)}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_from_pin
  utl::info FLW 984 "$port: [llength $loads] loads behind a clock buffer at the pin"
}

source $::env(PROJECT_DIR)/flow/clock_leaves.tcl

# Port budgets against the built tree, then setup and hold repair
# ORFS has unset SDC_FILE by this step, so the constraint file comes in as RMF_SDC.
set ::clock_tree_built 1
source $::env(RMF_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_min_period

# Long wires
# A long net that reaches routing unbuffered takes antenna diodes there and then misses its
# slew (run 11: 1,240 pins, and a 715 fF net on the worst setup path). Wires over 500 um
# are broken by buffers here, with a margin on slew and capacitance for the diodes to come.
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper
source $::env(PROJECT_DIR)/flow/detail_place.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and slack after repair
report_clock_skew -digits 3
report_clock_latency -digits 3
source $::env(PROJECT_DIR)/flow/place_report.tcl
