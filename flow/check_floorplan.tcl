# Placed design against the floorplan and scan targets
# Usage: openroad -exit check_floorplan.tcl, with ODB, CHAINS (the stitching report),
# ECO_SITE (the ECO site's box) and PROJECT_DIR in the environment.

source $::env(PROJECT_DIR)/flow/setup.tcl

set failures 0
proc result {item passed message} {
  global failures
  if {$passed} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

foreach name {ODB CHAINS ECO_SITE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs: $name is not given or not readable"
    puts "check_floorplan: failed"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros by row
set small sky130_sram_1kbyte_1rw1r_32x256_8
set large sky130_sram_2kbyte_1rw1r_32x512_8
set banks [find_macros $small *u_gather*bank*]
set delays [find_macros $small *u_line_delay*delay*]
set tables [find_macros $large *u_combiner*gain_table*]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set found [expr {[llength $banks] == 4 && [llength $delays] == 4 && [llength $tables] == 1 && $macro_count == 9}]
result macros $found "[llength $banks] tile banks, [llength $delays] line-delay macros, [llength $tables] gain table, $macro_count macros in all"
if {!$found} {
  puts "check_floorplan: failed"
  exit 1
}
set north_row [list [lindex $banks 0] [lindex $banks 1] [lindex $tables 0] [lindex $delays 0]]
set south_row [list [lindex $banks 2] [lindex $banks 3] [lindex $delays 1] [lindex $delays 2] [lindex $delays 3]]

# Orientation: north row MX, south row R0, so every port 1 faces the band
set wrong {}
foreach inst $north_row {
  if {[$inst getOrient] ne "MX"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
foreach inst $south_row {
  if {[$inst getOrient] ne "R0"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
result orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "north row MX, south row R0"}]

# Positions: each row against its strip, within one pin-grid step, west edge halo and
# 40 um channels between neighbours
set misplaced {}
set strip_limit_south [expr {[um [$core yMin]] + $strip + $halo}]
set strip_limit_north [expr {[um [$core yMax]] - $strip - $halo}]
foreach inst $south_row {
  set bottom [um [[$inst getBBox] yMin]]
  if {$bottom < $strip_limit_south - 0.01 || $bottom > $strip_limit_south + $pin_grid} {
    lappend misplaced "[$inst getName] bottom at [format_um $bottom]"
  }
}
foreach inst $north_row {
  set top [um [[$inst getBBox] yMax]]
  if {$top > $strip_limit_north + 0.01 || $top < $strip_limit_north - $pin_grid} {
    lappend misplaced "[$inst getName] top at [format_um $top]"
  }
}
foreach row [list $north_row $south_row] {
  set edge [expr {[um [$core xMin]] + $edge_halo - $channel}]
  foreach inst $row {
    set left [um [[$inst getBBox] xMin]]
    if {abs($left - $edge - $channel) > 0.01} {
      lappend misplaced "[$inst getName] [format_um [expr {$left - $edge}]] um from its west neighbour"
    }
    set edge [um [[$inst getBBox] xMax]]
  }
}
set east_gap [expr {[um [$core xMax]] - [um [[[lindex $south_row end] getBBox] xMax]]}]
if {abs($east_gap - $edge_halo) > 0.01} {
  lappend misplaced "south row ends [format_um $east_gap] um from the core's east edge"
}
result positions [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join $misplaced ", "] : \
  "rows against the strips, channels [format_um $channel] um, edge halos [format_um $edge_halo] um"}]

# Keep-outs: no standard cell inside a macro's halo
set macro_boxes {}
set keep_out [expr {round($halo * $dbu)}]
set band_keep_out [expr {round($band_halo * $dbu)}]
foreach inst $north_row {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $band_keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
foreach inst $south_row {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $band_keep_out}]]
}
set intruders {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  # Filler and decap cells of a routed database fill the rows and are not counted
  if {[$master getType] ne "CORE_SPACER" && ![string match *__decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set box [$inst getBBox]
  foreach keep_out $macro_boxes {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0 && $unplaced == 0}] \
  "[llength $intruders] cells inside a halo ($halo um, [format_um $band_halo] um on band faces)[expr {[llength $intruders] ? " (first: [lindex $intruders 0])" : ""}],\
  $unplaced unplaced"

# Utilization of the area left by macros and halos, cells and taps together
# Target 46% on the routed block. The clock tree, hold buffers and repair at global route
# add about 10.5% to the placed cells (run 06: 487,772 to 539,151 um2), so a placed
# database is held to 46 / 1.105 = 41.6%. The tolerance is 2 points.
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach keep_out $macro_boxes {
  lassign $keep_out x1 y1 x2 y2
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  set free_area [expr {$free_area - [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set target [expr {$routed ? 46.0 : 46.0 / 1.105}]
set tolerance 2.0
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  "[format %.1f $utilization]% of [format %.0f $free_area] um2 left by macros and halos\
  ([format %.0f $cell_area] um2 of cells and taps, [expr {$routed ? "routed" : "placed"}]),\
  target [format %.1f $target] +- $tolerance"

# ECO site: every member in or beside the box that the flow set out, and the box near
# 35% dense, so that the clipping guard fits beside them
source $::env(PROJECT_DIR)/flow/eco_members.tcl
set site_file [open $::env(ECO_SITE)]
lassign [lrange [gets $site_file] 1 4] site_left site_bottom site_right site_top
close $site_file
set x1 [expr {round($site_left * $dbu)}]
set y1 [expr {round($site_bottom * $dbu)}]
set x2 [expr {round($site_right * $dbu)}]
set y2 [expr {round($site_top * $dbu)}]
set site_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
  set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
  if {$dx > 0 && $dy > 0} {
    set site_cells [expr {$site_cells + [um $dx] * [um $dy]}]
  }
}
set site_density [expr {100.0 * $site_cells / (($site_right - $site_left) * ($site_top - $site_bottom))}]
set reach [expr {round($halo * $dbu)}]
set strays 0
foreach inst $eco_members {
  set box [$inst getBBox]
  if {[$box xMin] < $x1 - $reach || [$box xMax] > $x2 + $reach || [$box yMin] < $y1 - $reach || [$box yMax] > $y2 + $reach} {
    incr strays
  }
}
set east_end [um [[[lindex $banks end] getBBox] xMax]]
# The clip guard revision has filled the site, so there its density is reported, not judged
set site_released [expr {[info exists ::env(ECO_SITE_RELEASED)] && $::env(ECO_SITE_RELEASED) eq "1"}]
set density_met [expr {$site_released || abs($site_density - 35.0) <= 5.0}]
result eco-site [expr {$strays == 0 && abs($site_right - $east_end) < 0.01 && $density_met}] \
  "box x $site_left to $site_right, y $site_bottom to $site_top (tile banks end at [format_um $east_end]),\
  [format %.1f $site_density]% dense, [expr {$site_released ? "released to the clip guard" : "target 35 +- 5"}];\
  $sample_registers sample registers and $select_gates select gates, $strays more than $halo um outside"

# Pin sides
set edges [dict create west {lr_* sr_* clk_core rst_core_n} east {out_*} south {reg_* scan_* clk_reg rst_reg_n}]
set misplaced {}
set unassigned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    lappend unassigned $name
    continue
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {$side ne $expected} {
    lappend misplaced "$name on '$side', expected $expected"
  }
}
result pin-sides [expr {[llength $misplaced] == 0 && [llength $unassigned] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $misplaced] on a wrong edge[expr {[llength $misplaced] ? " ([lindex $misplaced 0])" : ""}],\
  [llength $unassigned] not in the plan[expr {[llength $unassigned] ? " ([lindex $unassigned 0])" : ""}]"

# Routing layers: the flow's top layer is met4 and no shape lies on met5 or via4
set config [open $::env(PROJECT_DIR)/flow/config.mk]
set top_layer ""
foreach line [split [read $config] "\n"] {
  regexp {^export MAX_ROUTING_LAYER *= *(\S+)} $line -> top_layer
}
close $config
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer eq "met5"} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] eq "met5"} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        incr high_shapes
      }
    }
  }
}
result layers [expr {$top_layer eq "met4" && $high_shapes == 0}] \
  "MAX_ROUTING_LAYER '$top_layer', $high_shapes shapes on met5 or vias up to it"

# Scan chains, traced in the database from scan_in to scan_out
# Hold repair puts delay cells on the shift paths, so those count as repeaters too
proc repeater {master} {
  return [expr {[string match *buf* $master] || [string match *dlygate* $master] || [string match *dlymetal* $master]}]
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads [$iterm getInst]
    } elseif {$pin eq "A" && [repeater $master]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [repeater [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match *buf* $master] || [string match *inv* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set traced {}
set problems {}
set chained [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set next [scan_loads $net]
    if {[llength $next] != 1 || [dict exists $chained [lindex $next 0]]} {
      lappend problems "chain $chain breaks after [llength $members] flops"
      break
    }
    set inst [lindex $next 0]
    dict set chained $inst $chain
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    lappend problems "chain $chain has no path from scan_in"
  }
  lappend traced $members
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $chained $inst]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}

# Domains and chain ends
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $traced $chain]
  lappend lengths [llength $members]
  set domain [expr {$chain < 7 ? "clk_core" : "clk_reg"}]
  foreach inst $members {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $domain} {
      lappend problems "[$inst getName] on chain $chain is clocked from '$root'"
    }
  }
  if {[llength $members] && [string match *.first_stage* [[lindex $members end] getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [[lindex $members end] getName]"
  }
}

# Balance: the clk_core chains may differ by two flops, since a synchronizer pair is
# never split and shift time follows the longest chain
set core_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 2} {
  lappend problems "clk_core chains differ by $spread flops"
}

# The stitching report lists the same chains
set report [open $::env(CHAINS)]
set listed {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    lappend listed {}
  } elseif {[string trim $line] ne "" && [llength $listed]} {
    lset listed end [concat [lindex $listed end] [list [string trim $line]]]
  }
}
close $report
set names {}
foreach members $traced {
  set chain_names {}
  foreach inst $members {
    lappend chain_names [$inst getName]
  }
  lappend names $chain_names
}
if {$names ne $listed} {
  lappend problems "the stitching report differs from the chains in the database"
}

result scan-chains [expr {[llength $problems] == 0}] \
  "lengths [join $lengths /] (clk_core spread $spread), $scan_flops scan flops[expr {[llength $problems] ? ", [llength $problems] problems, first: [lindex $problems 0]" : ""}]"

# SRAM registers at their pins
# Each read-capture register lies within its face's halo and 40 um more of the read pin
# that it captures. Port 1 address registers of the line-delay macros and the gain table
# whose pins lie on the port 0 half of the macro (that face and the near end of a side
# face) sit in the edge strip, beyond the halo. The tile banks' port 1 addresses come from a shared mux and
# have no register of their own.
proc through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sky130_fd_sc_hd__buf_* $master] || [string match sky130_fd_sc_hd__clkbuf_* $master]
          || [string match sky130_fd_sc_hd__dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
set far_captures {}
set captures 0
set address_registers 0
set outside_strip {}
foreach macro [concat $north_row $south_row] {
  set box [$macro getBBox]
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set band_face [expr {$north ? [$pin yMin] <= [$box yMin] : [$pin yMax] >= [$box yMax]}]
    set reach [expr {($band_face ? $band_halo : $halo) + 40.0}]
    if {[$iterm isOutputSignal]} {
      foreach load [through_buffers [$iterm getNet]] {
        set inst [$load getInst]
        if {[$inst findITerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
          continue
        }
        incr captures
        set inst_box [$inst getBBox]
        set dx [expr {max(0, max([$pin xMin] - [$inst_box xMax], [$inst_box xMin] - [$pin xMax]))}]
        set dy [expr {max(0, max([$pin yMin] - [$inst_box yMax], [$inst_box yMin] - [$pin yMax]))}]
        if {[um [expr {$dx + $dy}]] > $reach} {
          lappend far_captures "[$inst getName] [format %.0f [um [expr {$dx + $dy}]]] um"
        }
      }
    } elseif {[string match addr1* [[$iterm getMTerm] getName]] && ![string match *u_gather* [$macro getName]]
              && ($north ? [$pin yMax] + [$pin yMin] > [$box yMax] + [$box yMin]
                         : [$pin yMax] + [$pin yMin] < [$box yMax] + [$box yMin])} {
      # Back through buffers to the driving register
      set driver ""
      set net [$iterm getNet]
      for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match sky130_fd_sc_hd__*buf_* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
        continue
      }
      incr address_registers
      set driver_box [$driver getBBox]
      set in_strip [expr {$north ? [um [$driver_box yMin]] >= [um [$box yMax]] + $halo - 0.01
                                 : [um [$driver_box yMax]] <= [um [$box yMin]] - $halo + 0.01}]
      if {!$in_strip} {
        lappend outside_strip [$driver getName]
      }
    }
  }
}
result macro-registers [expr {[llength $far_captures] == 0 && [llength $outside_strip] == 0 && $captures > 0}] \
  "$captures read-capture registers, [llength $far_captures] beyond the halo and 40 um[expr {[llength $far_captures] ? " (first [lindex $far_captures 0])" : ""}];\
  $address_registers port 1 address registers of the line delay and gain table, [llength $outside_strip] outside the edge strip[expr {[llength $outside_strip] ? " (first [lindex $outside_strip 0])" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
