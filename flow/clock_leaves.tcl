# Clock leaves by region, and the port registers at the mean arrival
# The tree builder clusters sinks by distance alone, so one leaf net can take read-capture
# registers on both sides of a macro row or along a whole row (1.3 mm in run 11), and their
# clock pins then see slow edges. Each long leaf's sinks are grouped by the region they sit
# in (south strip, band, north strip, or the channel between two macros) and by 300 um of
# x, and every group away from the leaf buffer gets a leaf buffer of its own at its centre.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_cell sky130_fd_sc_hd__clkbuf_4
set leaf_span [expr {250 * $dbu}]
set column_width [expr {300 * $dbu}]

# Macro rows: the y spans of the south and north rows, and the macros' east edges
# The hooks run inside a procedure, so region_of reads these from the global array rows.
set ::rows(south_bottom) 1e12
set ::rows(south_top) 0
set ::rows(north_bottom) 1e12
set ::rows(north_top) 0
set ::rows(column_width) $column_width
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set macro_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_edges [$box xMax]
  if {[$box yMax] < $core_middle} {
    set ::rows(south_bottom) [expr {min($::rows(south_bottom), [$box yMin])}]
    set ::rows(south_top) [expr {max($::rows(south_top), [$box yMax])}]
  } else {
    set ::rows(north_bottom) [expr {min($::rows(north_bottom), [$box yMin])}]
    set ::rows(north_top) [expr {max($::rows(north_top), [$box yMax])}]
  }
}
set ::rows(macro_edges) [lsort -integer -unique $macro_edges]

proc region_of {x y} {
  global rows
  if {$y < $rows(south_bottom)} {
    set region south
  } elseif {$y > $rows(north_top)} {
    set region north
  } elseif {$y > $rows(south_top) && $y < $rows(north_bottom)} {
    set region band
  } else {
    set region "row[expr {$y < $rows(north_bottom) ? 0 : 1}]"
    foreach edge $rows(macro_edges) {
      if {$x > $edge} {
        append region "+"
      }
    }
  }
  return "$region,[expr {$x / $rows(column_width)}]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: clock nets driven by a clock buffer or gate that reach register clock pins
# clk_core's planned nets are marked do-not-touch and are left as they are.
set leaves {}
foreach net [$block getNets] {
  if {([$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]) || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {([[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL")
              || [string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      # The SRAM clock buffers beside far macros count as sinks too, so that the leaf that
      # feeds one gets a buffer of its own beside it (run 18: a leaf wire of 522 um to one
      # slowed the register on the same leaf to 185 ps at tt)
      lappend sinks $iterm
    }
  }
  if {$driver ne "" && [llength $sinks] > 1} {
    lappend leaves [list $net $driver $sinks]
  }
}

# A group away from the leaf buffer gets a copy of that buffer, fed from the same net, so
# its registers keep the leaf's latency. Behind a clock gate it gets a buffer instead.
set leaf_buffers 0
set split_leaves 0
set moved_leaves 0
foreach leaf $leaves {
  lassign $leaf net driver sinks
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [pin_centre $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set home [region_of {*}[pin_centre $driver]]
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [region_of {*}[pin_centre $sink]] $sink
  }
  set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$spread < $leaf_span && [dict keys $groups] eq [list $home]} {
    continue
  }
  set driver_inst [$driver getInst]

  # A leaf whose sinks all sit in one other region keeps its buffer, moved to them
  if {[dict size $groups] == 1} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [pin_centre $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    $driver_inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    incr moved_leaves
    continue
  }
  set driver_master [$driver_inst getMaster]
  set copy [expr {[string match sky130_fd_sc_hd__clkbuf_* [$driver_master getName]] && [$driver_inst findITerm A] ne "NULL"}]
  set moved 0
  dict for {region members} $groups {
    if {$region eq $home} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [pin_centre $member] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {$copy} {
      set buffer [odb::dbInst_create $block $driver_master clock_leaf_buffer_$leaf_buffers]
      set leaf_net [odb::dbNet_create $block clock_leaf_$leaf_buffers]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
      [$buffer findITerm X] connect $leaf_net
      foreach member $members {
        $member disconnect
        $member connect $leaf_net
      }
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
    } else {
      set pins [lmap member $members {get_pins "[[$member getInst] getName]/[[$member getMTerm] getName]"}]
      insert_buffer -buffer_cell $leaf_cell -load_pins $pins \
        -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
        -buffer_name clock_leaf_buffer_$leaf_buffers -net_name clock_leaf_$leaf_buffers
    }
    incr leaf_buffers
    set moved 1
  }
  incr split_leaves $moved
}

# Registers left on a branch net, one that feeds two clock buffers or more, get a copy of
# one of those buffers of their own, so that they see a leaf's edge and not the branch's
# (run 18: 357 ps at tt on a register beside 21 clkbuf_16 inputs)
set branch_registers 0
foreach net [$block getNets] {
  if {([$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]) || [$net isDoNotTouch]} {
    continue
  }
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && [$inst findITerm X] ne "NULL"
        && ![string match sram_clock_buffer_* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] < 2 || ![llength $registers]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [pin_centre $register] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[lindex $buffers 0] getMaster] clock_leaf_buffer_$leaf_buffers]
  set leaf_net [odb::dbNet_create $block clock_leaf_$leaf_buffers]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  foreach register $registers {
    $register disconnect
    $register connect $leaf_net
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr leaf_buffers
  incr branch_registers [llength $registers]
}

# The tree builder's dummy loads stay where it put them when their leaf buffer is moved or
# its sinks are split, and one then stretched a south strip leaf 467 um into the band
# (run 18). Each dummy goes beside its net's driver.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr dummies
    }
  }
}
global_connect
utl::info FLW 995 "$branch_registers registers on branch nets given leaf buffers, $dummies dummy loads moved to their drivers"
utl::info FLW 991 "$split_leaves clock leaves split by region, $leaf_buffers leaf buffers,\
  $moved_leaves leaf buffers moved to their sinks"

# Long clk_reg nets
# The nets that feed the leaf buffers can reach across the macro rows (run 12 had 4.3 ns of
# slew at ss on one such leaf buffer's input). The resizer's clock net repair stops on the
# planned clk_core nets, which it may not touch, so a long clk_reg net gets a buffer at the
# centre of its loads here instead.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [$net getName] eq "clk_reg"} {
    continue
  }
  set xs {}
  set ys {}
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span > 500 * $dbu && [llength $loads]} {
    # A clkbuf_8 here gave 0.80 ns of slew at ss on the eight clkbuf_16 inputs it drove (run 34)
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
      -location [list [expr {$sum_x / [llength $loads] / double($dbu)}] [expr {$sum_y / [llength $loads] / double($dbu)}]] \
      -buffer_name clock_reg_repeater_$leaf_buffers -net_name clock_reg_repeater_$leaf_buffers
    utl::info FLW 997 "[$net getName]: [format %.0f [expr {$span / double($dbu)}]] um of pins, buffered at its loads"
    incr leaf_buffers
  }
}

# Port registers at the mean arrival
# Registers that a data port reaches directly, scan chain ends included, are held to 0.5 ns
# of the mean arrival over all their clock's registers at sign-off. Those more than 0.2 ns
# early get a clock buffer in front of their clock pins, one for each leaf net, and the
# measure is repeated.
set port_skew_target 0.2
# clkbuf_2 gave 184 ps of slew at tt on eight registers (run 17), and clkbuf_4 282 ps on
# sixteen (run 34), over the 150 ps limit, so each buffer takes at most eight registers
set port_delay_cell sky130_fd_sc_hd__clkbuf_8
set port_group_limit 8
estimate_parasitics -placement

# Registers behind the data ports, through logic only, and their clock pins on one clock
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc port_registers {clock prefixes} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $prefixes [regsub {^(lr_|sr_|out_|reg_|scan_in|scan_out).*} $name {\1}]] < 0
        || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] 1
          } else {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] 1
          } else {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
              }
            }
          }
        }
      }
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      utl::error FLW 994 "no clock pin for port register $name"
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] >= 0} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Mean clock arrival over every register of a clock, the macros left out
# Sign-off counts the port budgets, and the port registers' skew, from this mean.
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The swaps change connections behind the estimator's back, and repair then stops with
# EST-0104 unless the parasitics are estimated again
source $::env(PROJECT_DIR)/flow/scan_ends.tcl
estimate_parasitics -placement

# clk_core's port registers sit on the planned tree's leaves like every other register
set port_buffers 0
foreach clock {clk_reg} {
  set clock_pins [port_registers $clock {lr_ sr_ out_ reg_ scan_in scan_out}]
  if {![llength $clock_pins]} {
    continue
  }
  for {set round 0} {$round < 10} {incr round} {
    set mean [register_mean $clock]
    set early [dict create]
    foreach pin $clock_pins {
      if {[get_property $pin arrival_max_rise] < $mean - $port_skew_target} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] $pin
      }
    }
    set arrivals [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    utl::info FLW 992 "$clock: [llength $clock_pins] port registers, arrivals [format %.3f [lindex $arrivals 0]]\
      to [format %.3f [lindex $arrivals end]] ns, mean [format %.3f $mean] ns, [dict size $early] leaf nets with early ones"
    if {![dict size $early]} {
      break
    }
    set groups {}
    dict for {net_name pins} $early {
      set pins [lsort -command {apply {{a b} {
        expr {[lindex [pin_centre [sta::sta_to_db_pin $a]] 0] - [lindex [pin_centre [sta::sta_to_db_pin $b]] 0]}
      }}} $pins]
      set count [expr {int(ceil([llength $pins] / double($port_group_limit)))}]
      for {set part 0} {$part < $count} {incr part} {
        lappend groups [lrange $pins [expr {$part * [llength $pins] / $count}] [expr {($part + 1) * [llength $pins] / $count - 1}]]
      }
    }
    foreach pins $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      insert_buffer -buffer_cell $port_delay_cell -load_pins $pins \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
        -buffer_name clock_port_buffer_$port_buffers -net_name clock_port_$port_buffers
      incr port_buffers
    }
    estimate_parasitics -placement
  }
}
utl::info FLW 993 "$port_buffers clock buffers hold the port registers to the mean arrival"

# The planned nets are free again for the repair stages that follow
foreach net $::planned_nets {
  $net setDoNotTouch 0
}

# clk_core's port registers against the mean, for the log
set clock_pins [port_registers clk_core {lr_ sr_ out_ reg_ scan_in scan_out}]
set arrivals [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
utl::info FLW 996 "clk_core: [llength $clock_pins] port registers, arrivals [format %.3f [lindex $arrivals 0]]\
  to [format %.3f [lindex $arrivals end]] ns against a mean of [format %.3f [register_mean clk_core]] ns"
