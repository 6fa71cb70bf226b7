# clk_core tree by plan
# Every clk_core sink is grouped by its clock gate (or none), by zone (south strip, band,
# north strip, north-east pocket) and by place. Each group gets one stage at its centre: a
# clone of its gate, or for ungated registers and SRAM clock pins a clock buffer of about
# a clone's delay. Below each stage one level of leaf buffers drives the sinks. Above the
# stages the trunk runs from the west pin to a spine along the band's centre line, from
# which taps feed the stages.

# The flow sources its hooks inside a procedure, so the procedures below share these
global block dbu south_top north_bottom north_east planned_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc kit_cell {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "no kit cell $name"
  }
  return $master
}
set trunk_cell [kit_cell clkbuf_16]
set stage_cell [kit_cell clkbuf_4]
set leaf_cell [kit_cell clkbuf_4]

# Leaf clusters in sinks, and stages in leaf clusters
# A clkbuf_16 leaf of 20 sinks over 150 um reached 0.21 ns at ss, 0.13 ns at tt, routed
# (run 34), so a leaf takes at most 16 sinks over 120 um.
# A sdlclkp_4 stage with four clkbuf_16 leaves, or three over 250 um, came to 0.50 ns at
# ss on this estimate, so a gate stage takes at most three within 150 um.
set group_limit 4
set group_span [expr {300 * $dbu}]
set gate_group_limit 3
set gate_group_span [expr {150 * $dbu}]
set leaf_limit 16
set leaf_span [expr {120 * $dbu}]

# Macro rows and the pocket east of the north row
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top 0
set north_bottom [$core yMax]
set north_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_east [expr {max($north_east, [$box xMax])}]
  }
}
set band_y [expr {($south_top + $north_bottom) / 2}]

# Pins on a macro's band face count to the band
proc zone_of {x y} {
  upvar #0 south_top south_top north_bottom north_bottom north_east north_east dbu dbu
  set slack [expr {5 * $dbu}]
  if {$y < $south_top - $slack} {
    return south
  }
  if {$y > $north_bottom + $slack} {
    return [expr {$x > $north_east ? "pocket" : "north"}]
  }
  return band
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Sinks by gate and zone
set port_net [[$block findBTerm clk_core] getNet]
set planned_nets [list $port_net]
set groups [dict create]
set gates [dict create]
set sram_pins 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} {
    dict set gates [$inst getName] $inst
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {![is_register [$sink getInst]]} {
        utl::error FLW 1002 "[[$sink getInst] getName] behind [$inst getName] is not a register"
      }
      lassign [pin_centre $sink] x y
      dict lappend groups [list [$inst getName] [zone_of $x $y]] [list $sink $x $y]
    }
  } elseif {[[$inst getMaster] isBlock] || [is_register $inst]} {
    lassign [pin_centre $iterm] x y
    dict lappend groups [list "" [zone_of $x $y]] [list $iterm $x $y]
    if {[[$inst getMaster] isBlock]} {
      incr sram_pins
    }
  } else {
    utl::error FLW 1003 "clk_core drives $master [$inst getName], neither a gate, a register nor an SRAM"
  }
}

# Halves at the median of the longer side until each part is small and local
proc split_sinks {sinks limit span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc new_cell {master name input_net x y} {
  upvar #0 block block planned_nets planned_nets
  set inst [odb::dbInst_create $block $master $name]
  # A Verilog module can't hold a net and a cell of one name, so the net gets its own
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  lappend planned_nets $net
  set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
  if {$input_net ne ""} {
    [$inst findITerm $input] connect $input_net
  }
  [$inst findITerm [expr {$input eq "A" ? "X" : "GCLK"}]] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Stages and their leaf buffers
# The first part of each gate keeps the gate itself, moved to its registers.
set stages {}
set clones 0
set leaves 0
set stage_count 0
set used_gates [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key gate_name zone
  set clusters [lmap cluster [split_sinks [dict get $groups $key] $leaf_limit $leaf_span] {
    concat [list $cluster] [centre_of $cluster]
  }]
  foreach part [split_sinks $clusters {*}[expr {$gate_name eq "" ? [list $group_limit $group_span] : [list $gate_group_limit $gate_group_span]}]] {
    lassign [centre_of $part] x y
    if {$gate_name eq ""} {
      set stage [new_cell $stage_cell clock_core_stage_$stage_count "" $x $y]
      set stage_net [[$stage findITerm X] getNet]
    } elseif {![dict exists $used_gates $gate_name]} {
      dict set used_gates $gate_name 1
      set stage [dict get $gates $gate_name]
      [$stage findITerm CLK] disconnect
      $stage setLocation $x $y
      set stage_net [[$stage findITerm GCLK] getNet]
    } else {
      set original [dict get $gates $gate_name]
      set stage [odb::dbInst_create $block [$original getMaster] ${gate_name}_clone_$clones]
      foreach pin {GATE SCE} {
        [$stage findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      set stage_net [odb::dbNet_create $block ${gate_name}_clone_${clones}_out]
      $stage_net setSigType CLOCK
      [$stage findITerm GCLK] connect $stage_net
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      incr clones
    }
    lappend planned_nets $stage_net
    incr stage_count
    foreach entry $part {
      lassign $entry cluster leaf_x leaf_y
      set leaf [new_cell $leaf_cell clock_core_leaf_$leaves $stage_net $leaf_x $leaf_y]
      move_sinks $cluster [[$leaf findITerm X] getNet]
      incr leaves
    }
    lappend stages [list $stage $x $y $zone]
  }
}
utl::info FLW 1004 "clk_core: [dict size $gates] gates, $clones clones, $stage_count stages, $leaves leaf buffers, $sram_pins SRAM clock pins"

# Trunk
# A buffer at the west pin drives a repeater half way to the band's centre, and that a
# driver at the centre. With the pin buffer driving the 1.3 mm to the centre alone, its
# loads saw 0.88 ns of slew at ss (run 34). From the centre the trunk branches along the
# band's centre line to a driver at the middle of each half, and each of those drives four
# spine drivers at the middles of the eighths of its half. Each spine driver's stretch
# feeds the taps of that eighth, about the same number each, strips included. With four
# spine drivers at the band's centre, the far quarters' spines ran 650 um to about 28 taps
# and the taps saw 0.71 ns at ss (run 34); with one at the middle of each quarter the
# estimate was still 0.59 ns.
set tap_cell $trunk_cell
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set root [new_cell $trunk_cell clock_core_trunk_root $port_net [expr {[$core xMin] + 2 * $dbu}] $pin_y]
set width [expr {[$core xMax] - [$core xMin]}]
set middle_x [expr {[$core xMin] + $width / 2}]
set repeater [new_cell $trunk_cell clock_core_trunk_repeater [[$root findITerm X] getNet] \
  [expr {([$core xMin] + $middle_x) / 2}] $band_y]
set centre [new_cell $trunk_cell clock_core_trunk_centre [[$repeater findITerm X] getNet] $middle_x $band_y]
set halves {}
foreach half {0 1} {
  set x [expr {[$core xMin] + (2 * $half + 1) * $width / 4}]
  lappend halves [[[new_cell $trunk_cell clock_core_trunk_half_$half [[$centre findITerm X] getNet] $x $band_y] findITerm X] getNet]
}

# Taps along the spine
# A strip stage hangs on about 650 um of wire through a channel, so it gets a tap of its
# own.
set taps 0
set tap_points {}
set strip_taps {}
foreach {zones tap_limit} {{band pocket} 4 {south north} 1} {
  set members_all [lsort -integer -index 1 [lmap entry $stages {expr {[lindex $entry 3] in $zones ? $entry : [continue]}}]]
  set tap_total [expr {int(ceil([llength $members_all] / double($tap_limit)))}]
  for {set part 0} {$part < $tap_total} {incr part} {
    set first [expr {$part * [llength $members_all] / $tap_total}]
    set last [expr {($part + 1) * [llength $members_all] / $tap_total - 1}]
    set members [lrange $members_all $first $last]
    set sum_x 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_net [[[new_cell $tap_cell clock_core_tap_$taps "" $tap_x $band_y] findITerm X] getNet]
    foreach entry $members {
      set stage [lindex $entry 0]
      [$stage findITerm [expr {[$stage findITerm A] ne "NULL" ? "A" : "CLK"}]] connect $tap_net
    }
    lappend tap_points [list [$block findInst clock_core_tap_$taps] $tap_x]
    if {$tap_limit == 1} {
      lappend strip_taps [$block findInst clock_core_tap_$taps]
    }
    incr taps
  }
}
set tap_points [lsort -integer -index 1 $tap_points]

# Spine eighths, each driven from its middle
set spines {}
for {set eighth 0} {$eighth < 8} {incr eighth} {
  set x [expr {[$core xMin] + (2 * $eighth + 1) * $width / 16}]
  lappend spines [[[new_cell $trunk_cell clock_core_trunk_$eighth [lindex $halves [expr {$eighth / 4}]] $x $band_y] findITerm X] getNet]
}
foreach point $tap_points {
  lassign $point inst tap_x
  set eighth [expr {min(7, max(0, int(8 * ($tap_x - [$core xMin]) / $width)))}]
  [$inst findITerm A] connect [lindex $spines $eighth]
}
utl::info FLW 1005 "clk_core trunk: a pin buffer, a repeater, a centre driver, two half drivers, eight spine drivers and $taps taps"

# Trunk wires keep the default rule. With twice the width and spacing on met3 and met4 the
# trunk routed clean, but the band's met3 is 80% used, and the last-fix stage's incremental
# route then kept 93 met3 spacing markers, ripped up three spine nets and stopped on their
# connectivity (DRT-0206).

# Stage delays matched by size
# Loads differ from tap to tap and group to group, so each level is sized, from the taps
# down, to bring its output edges to the level's median. Only the size of a cell changes.
set ::clock_tree_built 1
source $::env(RMF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_pin {inst} {
  return [get_pins [$inst getName]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]]
}

proc input_pin {inst} {
  return [get_pins [$inst getName]/[expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
}

# A change of master drops the estimated parasitics of the cell's nets, so every size is
# tried on the whole level at once and timed after a new estimate. Each cell then takes
# the size whose delay brings its edge nearest the median of the level, within the slew
# limit. The delay is added to the input edge before the trials, since a whole level of
# one size loads the level above as no mix of sizes does.
proc match_level {insts sizes slew_limit} {
  set starts [lmap inst $insts {$inst getMaster}]
  set inputs [lmap inst $insts {get_property [input_pin $inst] arrival_max_rise}]
  set arrivals [lsort -real [lmap inst $insts {get_property [output_pin $inst] arrival_max_rise}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set trials [dict create]
  foreach size $sizes {
    set master [kit_cell $size]
    foreach inst $insts {
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    foreach inst $insts {
      set input [get_property [input_pin $inst] arrival_max_rise]
      set output [get_property [output_pin $inst] arrival_max_rise]
      dict set trials [$inst getName] $size [list $input $output [get_property [output_pin $inst] slew_max_rise]]
    }
  }
  set changed 0
  foreach inst $insts start $starts base $inputs {
    set best ""
    dict for {size trial} [dict get $trials [$inst getName]] {
      lassign $trial input output slew
      set error [expr {abs($base + $output - $input - $target)}]
      if {$slew > $slew_limit} {
        set error [expr {$error + 10.0 + $slew}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $inst swapMaster [kit_cell $best]
    if {[kit_cell $best] ne $start} {
      incr changed
    }
  }
  estimate_parasitics -placement
  return [list $target $changed]
}

set trunk_insts [lmap name {root repeater centre half_0 half_1} {$block findInst clock_core_trunk_$name}]
set spine_insts [lmap eighth {0 1 2 3 4 5 6 7} {$block findInst clock_core_trunk_$eighth}]
set tap_insts {}
set gate_stages {}
set buffer_stages {}
set leaf_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_core_tap_* $name] && $inst ni $strip_taps} {
    lappend tap_insts $inst
  } elseif {[string match clock_core_stage_* $name]} {
    lappend buffer_stages $inst
  } elseif {[string match clock_core_leaf_* $name]} {
    lappend leaf_insts $inst
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gate_stages $inst
  }
}

# Sizes and slew limits, on the placement estimate at ss
# Routed, run 34's register clock pins came out up to 25% slower in slew than this
# estimate, and tt about 0.62 of ss. Its stage and tap nets came out up to twice the
# estimate, and a strip tap's 640 um through a channel 2.3 times (0.36 to 0.85 ns). Clock
# pins are held to 150 ps at tt and every pin to 0.75 ns at ss, so leaves aim at 0.16 ns,
# stages and band taps at 0.32 ns, and strip taps are all clkbuf_16. The smallest sizes,
# which missed both limits routed (clkbuf_2 taps 0.62 ns, sdlclkp_1 stages 0.92 ns), are
# left out.
set levels [list \
  trunk $trunk_insts {clkbuf_16} 0.40 \
  "spine drivers" $spine_insts {clkbuf_16} 0.40 \
  "strip taps" $strip_taps {clkbuf_16} 0.32 \
  "band taps" $tap_insts {clkbuf_8 clkbuf_16} 0.32 \
  "gate stages" $gate_stages {sdlclkp_2 sdlclkp_4} 0.32 \
  "buffer stages" $buffer_stages {clkbuf_4 clkbuf_8 clkbuf_16} 0.32 \
  leaves $leaf_insts {clkbuf_8 clkbuf_16} 0.16]

# Two passes from the top down, so that the second sees the loads of the sizes that the
# first gave the levels below
foreach pass {1 2} {
  foreach {label insts sizes slew_limit} $levels {
    if {[llength $sizes] < 2} {
      foreach inst $insts {
        $inst swapMaster [kit_cell [lindex $sizes 0]]
      }
      continue
    }
    lassign [match_level $insts $sizes $slew_limit] target changed
    utl::info FLW 1006 "clk_core $label, pass $pass: $changed of [llength $insts] resized toward [format %.3f $target] ns"
  }
}

# Slew last: a cell whose output edge is over its limit takes the next size up, level by
# level from the top, since a larger cell loads the level above
estimate_parasitics -placement
foreach {label insts sizes slew_limit} $levels {
  set raised 0
  foreach inst $insts {
    set size [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1
        && [get_property [output_pin $inst] slew_max_rise] > $slew_limit} {
      $inst swapMaster [kit_cell [lindex $sizes $index+1]]
      incr raised
    }
  }
  estimate_parasitics -placement
  set over 0
  set worst 0.0
  foreach inst $insts {
    set slew [get_property [output_pin $inst] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_limit} {
      incr over
    }
  }
  utl::info FLW 1013 "clk_core $label: $raised raised for slew, $over still over [format %.2f $slew_limit] ns, worst [format %.3f $worst] ns"
}

# The builder's and the flow's clock net repair leave the planned tree alone
foreach net $planned_nets {
  $net setDoNotTouch 1
}
