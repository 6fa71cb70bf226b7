# Last fixes on the routed database, after the routed repair stage (route_eco.tcl)
#
# Two kinds of miss outlive that stage (run 21's sign-off):
#
# - SRAM read pins over their load (27.6 fF at ss). Each read net is a hop of about 35 um
#   from the pin face up to its capture register in the band's first row, but the strip
#   between the macro's top and the band carries long east-west nets on nearly every met3
#   track. The router routes all nets together, finds no met3 spot near the register to
#   come down from met4, and detours along the strip: run 21's dout1[10] of
#   u_line_delay.macro[2] had 347 um of wire for its 35 um hop (74.7 fF). Here each such
#   net is routed first, on its own: the nets with wires on its straight path (met4 above
#   the pin, met2 and met3 around its loads) lose their wires and, for that route, their
#   pins, so that the router leaves them out; then they are routed again around it.
#   Other SRAM read nets among them are routed in the first route too.
#
# - Nets over the slew limit on long routed wires. A stronger driver of the same function
#   is tried first and judged on the extracted parasitics before it is kept; where it is
#   not enough, the wire gets a repeater halfway along its routed path (size_drivers.tcl).
#   Run 21: two address pins of u_line_delay.macro[2] at 1.03 and 1.01 ns at ss, driven by
#   buf_8 placement buffers 450 um away across the south row's channel.
#
# Only new and resized cells move. Clock nets are never removed. The ECO site keeps its
# blockages and its members.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_rep.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_site_routed 1
source $::env(PROJECT_DIR)/flow/route_settings.tcl
foreach inst $eco_members {
  $inst setDoNotTouch 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/route_fix.rpt w]
proc note {message} {
  upvar #0 report report
  puts $report $message
  flush $report
  utl::info FLW 976 $message
}
proc timing_summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  note "$label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $slew pins over the slew limit, $cap over the capacitance limit"
}

set touched [dict create]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log_file $::env(LOG_DIR)/5_2_route_fix.log
source $::env(PROJECT_DIR)/flow/route_lib.tcl
source $::env(PROJECT_DIR)/flow/size_drivers.tcl
source $::env(PROJECT_DIR)/flow/guides.tcl
set ::routed_db $::env(RESULTS_DIR)/5_2_route_rep.odb

# The routed wire of a net as segments {layer x0 y0 x1 y1} in database units
proc segments {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend found [list $layer {*}$last {*}$point]
      }
      set last $point
    }
  }
  return $found
}
proc wire_um {net} {
  set total 0
  foreach segment [segments $net] {
    lassign $segment layer x0 y0 x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [format %.1f [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMax]]
}

# Nets over a limit, by section, from a limit report
proc over_limit {path} {
  upvar #0 block block
  set nets [dict create slew {} capacitance {}]
  set section ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 977 "limit report names $inst_name/$pin_name, which is not in the design"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && $net ni [dict get $nets $section]} {
      dict lappend nets $section $net
    }
  }
  close $file
  return $nets
}

# Parasitics of the routed repair stage's database, extracted before this session (Makefile)
read_corners 5_2_route_rep
# The limits are sign-off's: the kit's slow-corner extraction reads these nets heavier than
# sign-off does (run 21: 85 slew pins over 0.75 ns here before the sizing round, 2 at
# sign-off after it; on run 21's final database 88 pins over 0.70 ns here, 5 at sign-off)
timing_summary "routed repair"
set limits_before $::env(REPORTS_DIR)/route_fix_limits.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $limits_before
set over [over_limit $limits_before]

# SRAM read nets over their load
set read_nets {}
foreach net [dict get $over capacitance] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    lappend read_nets $net
    note "read net [$net getName]: [wire_um $net] um of wire"
  }
}

# Drivers on the other nets: stronger, judged on the same parasitics, else a repeater
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set places [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
size_drivers $limits_before fix
set limits_sized $::env(REPORTS_DIR)/route_fix_limits_sized.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $limits_sized
set weak {}
foreach net [concat [dict get [over_limit $limits_sized] slew] [dict get [over_limit $limits_sized] capacitance]] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $net in $read_nets || $net in $weak} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [$inst getMaster]} {
    note "[$net getName]: [[$inst getMaster] getName] on [$inst getName] is not enough on the extracted wire,\
      [[dict get $masters [$inst getName]] getName] kept and a repeater tried"
    $inst swapMaster [dict get $masters [$inst getName]]
    lappend weak $net
  }
}
set repeated [repeat_wires $weak fix_weak]
note "fix: [llength $weak] resized drivers given back for repeaters, $repeated repeated"

# New and resized cells are legalized; the rest stay where they are
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {(![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster])
      && [$inst getPlacementStatus] ne "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [$inst getMaster]} {
    incr resized
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
note "fix: $added cells added, $resized resized, $moved moved, [dict size $touched] nets on them to route again"

# The straight path of each read net: met4 above the pin up to its loads, and met2 and met3
# within 2 um of the line from the pin's column to each load and 2.5 um above and below it
set boxes {}
foreach net $read_nets {
  set driver [net_driver $net]
  lassign [center $driver] px py pin_top
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [center $iterm] rx ry
    set low [expr {min($pin_top, $ry)}]
    set high [expr {max($pin_top, $ry)}]
    lappend boxes [list met4 [expr {$px - 1000}] $low [expr {$px + 1000}] [expr {$high + 2000}]]
    foreach layer {met2 met3} {
      lappend boxes [list $layer [expr {min($px, $rx) - 2000}] [expr {$ry - 2500}] \
        [expr {max($px, $rx) + 2000}] [expr {$ry + 2500}]]
    }
  }
}
set blockers [dict create]
if {[llength $boxes]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || $net in $read_nets} {
      continue
    }
    foreach segment [segments $net] {
      lassign $segment layer x0 y0 x1 y1
      foreach box $boxes {
        lassign $box box_layer bx0 by0 bx1 by1
        if {$layer eq $box_layer && max($x0, $x1) >= $bx0 && min($x0, $x1) <= $bx1
            && max($y0, $y1) >= $by0 && min($y0, $y1) <= $by1} {
          dict set blockers [$net getName] $net
          break
        }
      }
      if {[dict exists $blockers [$net getName]]} {
        break
      }
    }
  }
}
# Read nets among the blockers go first as well
set first $read_nets
dict for {name net} $blockers {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    lappend first $net
  }
}
set held {}
dict for {name net} [dict merge $touched $blockers] {
  if {$net ni $first} {
    lappend held $net
  }
}
set lengths [dict create]
foreach net [concat $first $held] {
  dict set lengths [$net getName] [wire_um $net]
  dict set touched [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "fix: [llength $read_nets] read nets, [dict size $blockers] nets on their paths\
  ([expr {[llength $first] - [llength $read_nets]}] of them read nets too)"

# First route: the read nets alone. The other nets are held out of it by taking their pins
# off them for that route (marked special instead, they stopped the router with DRT-0053);
# their old guides go too.
# A held cell (an ECO site member) lets its pins go only with its hold lifted.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $hold
}
set pins_held {}
foreach net $held {
  foreach iterm [$net getITerms] {
    lappend pins_held [list $iterm $net]
    reconnect $iterm NULL
  }
  $net clearGuides
}
global_route -end_incremental -allow_congestion
# The global router's guides for the read nets carry the detour as well: for dout1[10] of
# u_line_delay.macro[2] in run 21 they ran west along the strip to the macro's edge, up the
# channel and back east. Routed alone on those guides, the four nets came back as long as
# before. So each gets straight guides: met4 up from the pin's gcell to each load's row,
# and met1 to met3 along that row to the load.
foreach net $read_nets {
  set driver [net_driver $net]
  lassign [center $driver] px py
  $net clearGuides
  add_guide $net met4 $px $py $px $py 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [center $iterm] rx ry
    add_guide $net met4 $px $py $px $ry
    foreach layer {met3 met2 met1} {
      add_guide $net $layer $px $ry $rx $ry
    }
    add_guide $net li1 $rx $ry $rx $ry 1
  }
}
note "first route: [llength [straighten_guides [lrange $first [llength $read_nets] end]]] of the other read nets given straighter guides"
if {[llength $first]} {
  set left [route_touched]
  foreach net $first {
    note "first route: [$net getName] [dict get $lengths [$net getName]] um -> [wire_um $net] um"
  }
  note "first route: $left violations left"
}

# Second route: the rest
global_route -start_incremental
foreach pair $pins_held {
  reconnect {*}$pair
}
global_route -end_incremental -allow_congestion
note "second route: [llength [straighten_guides $held]] of [llength $held] nets given straighter guides (guides.tcl)"
set left [route_touched]
set longer {}
foreach net $held {
  set before [dict get $lengths [$net getName]]
  set after [wire_um $net]
  if {$before > 0 && $after > 1.5 * $before + 20} {
    lappend longer "[$net getName] $before -> $after um"
  }
}
note "second route: [llength $held] nets, $left violations left; [llength $longer] came back more than half as long again"
foreach line $longer {
  note "  $line"
}

set diodes [count_diodes]
set antenna_nets [antenna_passes route_fix]
note "fix: [expr {[count_diodes] - $diodes}] diodes added, $antenna_nets antenna nets left"
if {![design_is_routed]} {
  utl::error FLW 978 "nets are left unrouted after the last fixes"
}
global_connect
foreach inst $eco_members {
  $inst setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Figures on a new extraction, for the record
extract_corners 5_2_route
read_corners 5_2_route
timing_summary "after the fixes"
set limits_after $::env(REPORTS_DIR)/route_fix_limits_after.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $limits_after
foreach net $read_nets {
  note "read net [$net getName]: [wire_um $net] um of wire"
}

# Last sizing round
# The held nets come back on new paths and the diodes add load, so a net can end over a
# limit only here (run 35: the buf_2 placement buffer on a port 0 read address of the line
# delay, 0.798 ns at ss at three gate pins about 300 um away). Such nets get the sizing
# above once more, on this extraction, and are routed again.
set last_nets {}
foreach net [concat [dict get [over_limit $limits_after] slew] [dict get [over_limit $limits_after] capacitance]] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && $net ni $last_nets} {
    lappend last_nets $net
  }
}
note "last round: [llength $last_nets] nets over a limit with a cell driver"
if {[llength $last_nets]} {
  foreach inst $eco_members {
    $inst setDoNotTouch 1
  }
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
    dict set places [$inst getName] [$inst getLocation]
  }
  # A diode of the antenna passes can abut a tie cell, which must then be free to move
  # (crowded_ties, route_lib.tcl)
  set crowded [crowded_ties]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $crowded $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set ::routed_db $::env(RESULTS_DIR)/5_2_route.odb
  global_route -start_incremental
  size_drivers $limits_after last
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster])
        && [$inst getPlacementStatus] ne "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
        && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  set left [route_touched]
  note "last round: $changed cells added, resized or moved, [dict size $touched] nets routed again, $left violations left"
  set diodes [count_diodes]
  set antenna_nets [antenna_passes route_fix_last]
  note "last round: [expr {[count_diodes] - $diodes}] diodes added, $antenna_nets antenna nets left"
  if {![design_is_routed]} {
    utl::error FLW 979 "nets are left unrouted after the last sizing round"
  }
  global_connect
  foreach inst $eco_members {
    $inst setDoNotTouch 0
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  extract_corners 5_2_route
  read_corners 5_2_route
  timing_summary "after the last round"
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/route_fix_limits_last.rpt
}
close $report
