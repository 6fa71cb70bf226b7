# Clip guard ECO on the routed base database

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_cones.tcl
source $::env(PROJECT_DIR)/flow/eco_hookup.tcl

set base_reports [file normalize $::env(REPORTS_DIR)/../base]
file mkdir $::env(REPORTS_DIR)
file copy -force $base_reports/eco_site.rpt $::env(REPORTS_DIR)/eco_site.rpt

# Padding, the layer reserves and the flow's false path, as at global routing. On a routed
# database no cell is moved out of the ECO site.
set ::eco_site_routed 1
source $::env(PROJECT_DIR)/flow/route_settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.rpt w]
proc note {message} {
  upvar #0 report report
  puts $report $message
  utl::info FLW 1020 $message
}

# Legalization of the given cells alone, every other placed cell locked
# Each of them keeps a site free on either side, so that no new cell abuts an old one and
# the old cells' pin access stays as the base's router found it.
proc legalize {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded [lmap inst $cells {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ECO site
# The base keeps the site's blockages through every stage. Only this ECO releases them.
set site_file [open $base_reports/eco_site.rpt]
lassign [gets $site_file] label site_left site_bottom site_right site_top
close $site_file
set site_box [lmap value [list $site_left $site_bottom $site_right $site_top] {expr {round($value * $dbu)}}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] > [lindex $site_box 0] && [$box xMin] < [lindex $site_box 2] \
    && [$box yMax] > [lindex $site_box 1] && [$box yMin] < [lindex $site_box 3]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Gather region: the gather's cells and every cell in the site
proc in_site {inst} {
  global site_box
  lassign [inst_centre $inst] x y
  return [expr {$x >= [lindex $site_box 0] && $x <= [lindex $site_box 2] \
    && $y >= [lindex $site_box 1] && $y <= [lindex $site_box 3]}]
}

proc gather_slack {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [cell_kind $inst]
    if {$kind ni {register macro} || !([string match u_gather.* [$inst getName]] || [in_site $inst])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend pins {*}[get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay max -corner slow -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}

# Cell area in the site, as the floorplan check measures it
proc site_density {} {
  global site_box dbu
  lassign $site_box x1 y1 x2 y2
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}]
}
set density_before [site_density]

# Timing before, on the base's own extraction
# Extraction reorders the wires in the database, and the detailed router then reads some
# pin jogs as non-orthogonal wires (DRT-1010), so this session extracts only once the
# routed result is written.
read_spef $::env(RESULTS_DIR)/../base/6_final.spef
set slack_before [gather_slack]

# Cells and places before
set places [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "physical"} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# Reference netlist: the ECO revision's own synthesis
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(RESULTS_DIR)/1_synth.odb
set reference [[$reference_db getChip] getBlock]
match_netlists $reference
set new_registers {}
foreach inst $reference_registers {
  if {![info exists register_pair([$inst getName])]} {
    lappend new_registers $inst
  }
}

# Changed pins: those that simulation tells apart, and those that ABC cannot prove
set pairs [endpoint_pairs $reference]
set changed {}
set proved {}
foreach pair $pairs {
  lassign $pair label reference_net base_net
  if {[pin_differs $reference_net $base_net]} {
    lappend changed $pair
  } elseif {[net_key reference $reference_net] ne [net_key base $base_net]} {
    lappend proved [list $label $reference_net $base_net ""]
  }
}
file mkdir $::env(OBJECTS_DIR)/eco
set outputs {}
foreach item $proved {
  lappend outputs [list "p[llength $outputs]" {*}[lrange $item 1 end]]
}
foreach name [failing_outputs $::env(OBJECTS_DIR)/eco $outputs] {
  lappend changed [lindex $proved [string range $name 1 end]]
}
note "[llength $pairs] pins compared, [llength $proved] of them by ABC, [llength $changed] changed"
foreach pair $changed {
  note "  changed: [lindex $pair 0]"
  if {![string match */* [lindex $pair 0]]} {
    utl::error FLW 1021 "output port [lindex $pair 0] changed, which this ECO does not handle"
  }
}
note "new registers: [llength $new_registers]"

# Plan of the cones
# Matches that only simulation found are proved by ABC before any edit, and a refuted
# one is copied from the reference instead. The plan is made once for copies of every
# changed pin, so that the patches below are weighed against copies with their refuted
# matches, and again with the patches chosen.
proc plan_cones {} {
  global changed new_registers eco_patch eco_plan eco_candidates eco_forbidden
  while 1 {
    array unset eco_plan
    set eco_candidates {}
    foreach pair $changed {
      if {![info exists eco_patch([lindex $pair 0])]} {
        plan_cone [lindex $pair 1]
      } elseif {[lindex $eco_patch([lindex $pair 0]) 0] ne "difference"
                && [lindex $eco_patch([lindex $pair 0]) 2] eq "reference"} {
        plan_cone [lindex $eco_patch([lindex $pair 0]) 3]
      }
    }
    foreach inst $new_registers {
      foreach pin [compared_pins $inst] {
        plan_cone [pin_net $inst $pin]
      }
    }
    set outputs {}
    foreach net_name $eco_candidates {
      lassign [base_net_of [lindex $eco_plan($net_name) 1]] base_net polarity
      lappend outputs [list "c[llength $outputs]" $net_name $base_net $polarity]
    }
    set refuted [failing_outputs $::env(OBJECTS_DIR)/eco $outputs]
    note "cone plan: [llength $eco_candidates] matches by simulation, [llength $refuted] refuted"
    if {![llength $refuted]} {
      break
    }
    foreach name $refuted {
      set eco_forbidden([lindex $eco_candidates [string range $name 1 end]]) 1
    }
  }
}
array unset eco_forbidden
array unset eco_patch
plan_cones

# Patches of the changed pins
# A patch is weighed against a copy of the pin's cone without the gates that the new
# registers' cones copy anyway: the short-range select shares the clip compare with the
# clip event flop, and a difference patch of its own doubled that compare in a trial on
# run 23's base (157 cells added).
array unset eco_paid
foreach net_name [copies_for_registers] {
  set eco_paid($net_name) 1
}
set patch_candidates {}
foreach pair $changed {
  foreach net_name [cone_nets base [lindex $pair 2] 4000] {
    lappend patch_candidates [list base $net_name]
  }
}
foreach pair $changed {
  foreach net_name [cone_nets reference [lindex $pair 1] 4000] {
    lappend patch_candidates [list reference $net_name]
  }
}
set patch_candidates [lsort -unique $patch_candidates]
set patch_options [dict create]
foreach pair $changed {
  lassign $pair label reference_net base_net
  dict set patch_options $label [choose_patches $reference_net $base_net $patch_candidates]
}
# Each pin takes its cheapest option that ABC proves
while 1 {
  set patches {}
  foreach pair $changed {
    lassign $pair label reference_net base_net
    if {[llength [dict get $patch_options $label]]} {
      lappend patches [list $label $reference_net $base_net {*}[lindex [dict get $patch_options $label] 0]]
    }
  }
  if {![llength $patches]} {
    break
  }
  set failing [failing_patches $::env(OBJECTS_DIR)/eco $patches]
  foreach patch $patches {
    set label [lindex $patch 0]
    if {$label in $failing} {
      note "  patch refuted: $label = old [lindex $patch 3] [lindex $patch 4][lindex $patch 6] ([lindex $patch 5])"
      dict set patch_options $label [lrange [dict get $patch_options $label] 1 end]
    } else {
      set eco_patch($label) [lrange $patch 3 end]
      note "  patch: $label = old [lindex $patch 3] [lindex $patch 4][lindex $patch 6] ([lindex $patch 5])"
      dict set patch_options $label {}
    }
  }
}

# The others get a difference patch where it is smaller than a copy
set unpatched {}
foreach pair $changed {
  if {![info exists eco_patch([lindex $pair 0])]} {
    lappend unpatched $pair
  }
}
# Gates that serve several pins (the ID word's decode for bits 0 and 1) count once, so a
# pin is weighed again once another has taken its gates.
if {[llength $unpatched]} {
  set differences [difference_patches $::env(OBJECTS_DIR)/eco $unpatched]
  set counted [dict create]
  foreach pass {1 2} {
    foreach pair $unpatched {
      lassign $pair label reference_net base_net
      if {[info exists eco_patch($label)]} {
        continue
      }
      if {![dict exists $differences $label]} {
        if {$pass == 1} {
          note "  no difference patch: $label"
        }
        continue
      }
      lassign [dict get $differences $label] output needed op polarity
      set cost 1
      foreach item $needed {
        if {![dict exists $counted [lindex $item 0]]} {
          incr cost
        }
      }
      set copy_cost [cone_cost $reference_net]
      if {$cost < $copy_cost} {
        set eco_patch($label) [list difference $output $needed $op $polarity]
        foreach item $needed {
          dict set counted [lindex $item 0] 1
        }
        note "  patch: $label = old $op [expr {$polarity eq "~" ? "not " : ""}]difference, [expr {$cost - 1}] new cells of [llength $needed] (a copy: $copy_cost)"
      } elseif {$pass == 2} {
        note "  no patch: $label, a difference of $cost cells against a copy of $copy_cost"
      }
    }
  }
}
if {[array size eco_patch]} {
  plan_cones
}

# Antenna violations of the base, which this ECO leaves to the base's own repair
proc antenna_nets {path} {
  check_antennas -report_file $path
  set nets {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return $nets
}
set base_antennas [antenna_nets $::env(OBJECTS_DIR)/eco/antennas_base.log]

# Edits
remove_fillers
global_route -start_incremental

set eco_added {}
set eco_removed {}
set eco_touched [dict create]
array unset eco_flops
foreach inst $new_registers {
  set name [$inst getName]
  if {[numbered $name] || [$block findInst $name] ne "NULL"} {
    set name "eco_flop_[llength [array names eco_flops]]"
  }
  set flop [odb::dbInst_create $block [scan_master [$inst getMaster]] $name]
  lappend eco_added $flop
  set eco_flops([$inst getName]) $flop
  set register_pair([$inst getName]) $name
  foreach pin {Q Q_N} {
    set reference_net [pin_net $inst $pin]
    if {$reference_net ne ""} {
      [$flop findITerm $pin] connect [new_net $reference_net]
    }
  }
}
foreach inst $new_registers {
  set flop $eco_flops([$inst getName])
  foreach pin [compared_pins $inst] {
    [$flop findITerm $pin] connect [copy_cone [pin_net $inst $pin]]
  }
}
set old_nets {}
foreach pair $changed {
  lassign $pair label reference_net base_net
  set pin [lindex [split $label /] end]
  set inst_name [string range $label 0 end-[expr {[string length $pin] + 1}]]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  lappend old_nets $old_net
  $iterm disconnect
  if {[info exists eco_patch($label)] && [lindex $eco_patch($label) 0] eq "difference"} {
    lassign $eco_patch($label) kind output needed op polarity
    $iterm connect [patch_gate $op $polarity $old_net [build_difference $output $needed]]
  } elseif {[info exists eco_patch($label)]} {
    lassign $eco_patch($label) op polarity side other
    set other_net [expr {$side eq "base" ? [$block findNet $other] : [copy_cone $other]}]
    $iterm connect [patch_gate $op $polarity $old_net $other_net]
  } else {
    $iterm connect [copy_cone $reference_net]
  }
  dict set eco_touched [[$iterm getNet] getName] 1
}
foreach net $old_nets {
  dict set eco_touched [$net getName] 1
  sweep_net $net
}
set flops [lmap inst $new_registers {set eco_flops([$inst getName])}]
note "cells added: [llength $eco_added] ([llength $flops] flops), removed: [llength $eco_removed]"

# Placement
# Each new cell goes to the mean place of its neighbours. Only the gather's new flops are
# pulled into the ECO site, since a gate drawn into the site away from its loads drives a
# long unbuffered net. The legalizer moves only the new cells.
lassign $site_box box_left box_bottom box_right box_top
proc into_site {inst point} {
  global site_box
  lassign $site_box box_left box_bottom box_right box_top
  lassign $point x y
  set x [expr {min(max($x, $box_left), $box_right - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, $box_bottom), $box_top - [[$inst getMaster] getHeight])}]
  return [list $x $y]
}
set centre [list [expr {($box_left + $box_right) / 2}] [expr {($box_bottom + $box_top) / 2}]]
set targets [place_targets $eco_added]
set fixed [dict create]
foreach inst $flops {
  if {[string match u_gather.* [$inst getName]]} {
    set target [dict get $targets $inst]
    dict set fixed $inst [into_site $inst [expr {[llength $target] ? $target : $centre}]]
  }
}
set targets [place_targets $eco_added $fixed]
set site_cells 0
foreach inst $eco_added {
  set target [dict get $targets $inst]
  if {![llength $target]} {
    set target $centre
  }
  lassign $target x y
  if {$x >= $box_left && $x <= $box_right && $y >= $box_bottom && $y <= $box_top} {
    set target [into_site $inst $target]
    incr site_cells
  }
  dict set targets $inst $target
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
legalize $eco_added
check_placement -verbose
proc moved_cells {} {
  upvar #0 places places
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] location orient master
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
      }
    }
  }
  return $moved
}
set displacement 0
foreach inst $eco_added {
  lassign [dict get $targets $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  set displacement [expr {max($displacement, abs($legal_x - $x) + abs($legal_y - $y))}]
}
note "placement: [llength $eco_added] new cells, $site_cells of them in the ECO site, [moved_cells] cells moved,\
  new cells at most [format_um [expr {$displacement / double($dbu)}]] um from their targets"
nearest_copies $eco_added

# Clock leaves
# A new flop hangs on the nearest leaf of its own clock, by key, so a flop on the free
# clk_core never lands behind a clock gate, and a leaf takes two new flops at most (on run
# 20's base, four on one leaf and two on another raised the clock slew at nine sinks to 179
# ps at tt, the limit being 150). A flop more than 40 um from its leaf's driver and
# registers then moves beside the nearest of them, since the router routes a leaf that
# gains a sink again as a whole: in a trial on run 23's base, u_gather.s3_map_last stayed
# 120 um west of its leaf's registers, that leaf's wire grew from 176 to 838 um and its
# clock pins reached 208 ps at tt. The flop's data nets are repaired below instead.
set leaf_sets [dict create]
set leaves_taken [dict create]
set relocated {}
foreach inst $new_registers {
  set flop $eco_flops([$inst getName])
  set clock_key [net_key reference [pin_net $inst CLK]]
  if {![dict exists $leaf_sets $clock_key]} {
    dict set leaf_sets $clock_key [clock_leaves $clock_key]
    foreach leaf [dict get $leaf_sets $clock_key] {
      dict set leaves_taken [lindex $leaf 0] 0
    }
  }
  set leaves [dict get $leaf_sets $clock_key]
  lassign [leaf_for_flop $leaves [inst_centre $flop] $leaves_taken] index point
  if {$index < 0} {
    utl::error FLW 1022 "no free leaf of $clock_key for [$flop getName]"
  }
  lassign [lindex $leaves $index] leaf points
  set distance_um [format %.1f [expr {[distance $point [inst_centre $flop]] / double($dbu)}]]
  if {$distance_um > 40} {
    $flop setLocation {*}$point
    $flop setPlacementStatus PLACED
    lappend relocated $flop
  }
  lset leaves $index 1 [concat $points [list $point]]
  dict set leaf_sets $clock_key $leaves
  dict incr leaves_taken $leaf
  [$flop findITerm CLK] connect $leaf
  dict set eco_touched [$leaf getName] 1
  note "  [$flop getName]: clock leaf [$leaf getName] ($clock_key), $distance_um um away[expr {$distance_um > 40 ? ", moved beside it" : ""}]"
}
if {[llength $relocated]} {
  legalize $relocated
}

# Scan chains
set chains [read_chains $base_reports/scan_chains.rpt]
set scan_pins {}
foreach inst $new_registers {
  set flop $eco_flops([$inst getName])
  set domain [string range [net_key reference [pin_net $inst CLK]] 2 end]
  lassign [stitch $chains $flop $domain] chains chain member previous
  lappend scan_pins "[$flop getName]/SCD" "$member/SCD"
  dict set eco_touched $previous 1
  dict set eco_touched [[[$flop findITerm Q] getNet] getName] 1
  dict set eco_touched [[[$flop findITerm SCE] getNet] getName] 1
  note "  [$flop getName]: scan chain $chain, ahead of $member"
}
write_chains $::env(REPORTS_DIR)/scan_chains.rpt $chains
note "scan chain lengths: [join [lmap chain $chains {llength [lindex $chain 4]}] /]"

# Nets of the change: every net on a new cell, and those that lost a pin
proc touch_cell_nets {cells} {
  upvar #0 eco_touched eco_touched
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco_touched [$net getName] 1
      }
    }
  }
}
global_connect
touch_cell_nets $eco_added

# Repair of the change
# Old cells and the nets that the change leaves alone are held, and so are the clock
# leaves and scan enables that the new flops join, since the tree and the enable tree
# are frozen. Repair then sizes and buffers only the new logic. The base's SPEF no longer
# fits the changed nets, so parasitics are estimated from placement.
set_dont_use $::env(DONT_USE_CELLS)
set masters_before [dict create]
foreach inst $eco_added {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The resizer cannot move a held cell's pin onto a buffer, and stops (RSZ-3006) when its
# buffer tree needs that. So the old cells whose inputs the change rewired (changed data
# pins, scan inputs) stay free, which hold repair needs for the new scan connections, and
# nets that an old cell or a port drives are held with their loads.
set rewired [dict create]
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {![dict exists $masters_before [[$load getInst] getName]]} {
          dict set rewired [[$load getInst] getName] [[[$load getInst] getMaster] getName]
        }
      }
    }
  }
}
set names_before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
  if {![dict exists $masters_before [$inst getName]] && ![dict exists $rewired [$inst getName]]} {
    lappend held_cells [sta::find_instance [$inst getName]]
  }
}
set enables [lmap flop $flops {[[$flop findITerm SCE] getNet] getName}]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set old_driver [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $masters_before [[$iterm getInst] getName]]} {
      set old_driver 1
    }
  }
  if {$old_driver || ![dict exists $eco_touched [$net getName]] || [$net getSigType] eq "CLOCK"
      || [$net getName] in $enables} {
    lappend held_nets [sta::find_net [$net getName]]
  }
}
note "repair: [dict size $rewired] rewired old cells free, [llength $held_nets] nets held"

# Sizing before buffering
# A stronger driver costs no added cell, so every driver that misses slew or load on a net
# of the change is sized up first, one size a round. That includes the old drivers of nets
# that gained new loads, which the resizer must otherwise leave alone.
proc misses_report {path} {
  report_check_types -max_slew -max_capacitance -violators > $path
  set file [open $path]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)/(\S+) .*VIOLATED} $line -> name pin]} {
      lappend pins [list $name $pin]
    }
  }
  close $file
  return $pins
}

proc larger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> stem size]} {
    return ""
  }
  foreach larger {2 4 6 8 12 16} {
    set candidate [[ord::get_db] findMaster ${stem}_$larger]
    if {$larger > $size && $candidate ne "NULL" && "${stem}_$larger" ni $::env(DONT_USE_CELLS)} {
      return $candidate
    }
  }
  return ""
}

set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
set sized [dict create]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set drivers [dict create]
  foreach item [misses_report $::env(OBJECTS_DIR)/eco/sizing_$round.rpt] {
    lassign $item name pin
    if {![dict exists $plain_names $name]} {
      continue
    }
    set net [[[dict get $plain_names $name] findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ![dict exists $eco_touched [$net getName]]
        || [$net getName] in $enables} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [cell_kind [$iterm getInst]] in {gate buffer inverter register}} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
  set count 0
  foreach inst [dict keys $drivers] {
    set master [larger_master [$inst getMaster]]
    if {$master eq ""} {
      continue
    }
    if {![dict exists $sized $inst]} {
      dict set sized $inst [[$inst getMaster] getName]
    }
    replace_cell [sta::find_instance [$inst getName]] [$master getName]
    incr count
  }
  if {!$count} {
    break
  }
}
set old_sized [lmap inst [dict keys $sized] {expr {[dict exists $masters_before [$inst getName]] ? [continue] : $inst}}]
note "sizing: [expr {[dict size $sized] - [llength $old_sized]}] new and [llength $old_sized] old drivers sized up"
touch_cell_nets $old_sized

set_dont_touch $held_cells
set_dont_touch $held_nets
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.2 -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.01 -verbose
unset_dont_touch $held_cells
unset_dont_touch $held_nets
set still_held 0
foreach net [$block getNets] {
  incr still_held [$net isDoNotTouch]
}
foreach inst [$block getInsts] {
  incr still_held [$inst isDoNotTouch]
}

# Misses left on the new cells' pins, on the placement estimate
set new_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]] || [dict exists $masters_before [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
report_check_types -max_slew -max_capacitance -violators > $::env(OBJECTS_DIR)/eco/repair_checks.rpt
set misses 0
set own_misses 0
set checks [open $::env(OBJECTS_DIR)/eco/repair_checks.rpt]
foreach line [split [read $checks] \n] {
  if {[regexp {^(\S+)/\S+ .*VIOLATED} $line -> name]} {
    incr misses
    incr own_misses [dict exists $new_names $name]
  }
}
close $checks
note "repair: $own_misses slew and capacitance misses left on new cells' pins, $misses in all,\
  $still_held nets and cells still held"

# Cells added and resized by repair
set repair_added {}
set resized 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    lappend kept $inst
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  } elseif {![dict exists $names_before $name]} {
    lappend repair_added $inst
  }
}
set eco_added [concat $kept $repair_added]
set old_resized [lmap name [dict keys $rewired] {
  expr {[dict get $rewired $name] eq [[[$block findInst $name] getMaster] getName] ? [continue] : $name}}]
touch_cell_nets [lmap name $old_resized {$block findInst $name}]
set old_resized [llength $old_resized]
note "repair: [llength $repair_added] cells added, $resized of the ECO's cells and $old_resized old cells resized"
foreach inst $repair_added {
  note "  [$inst getName]: [[$inst getMaster] getName]"
}
legalize [concat $eco_added $old_sized]
check_placement -verbose

# Cells mirrored about their vertical axis, from the list that an earlier attempt's router
# wrote (ECO_FLIP_FILE). On run 18's base the router stopped on the RESET_B pin of an old
# flop beside the new cells (DRT-1231: no access point), and routing again in the same
# session, with that net's wire removed, stalled near 5,200 violations; the whole ECO run
# again with that flop mirrored in place routed to zero. A mirrored cell keeps its box and
# row, and its nets are routed again.
set flipped 0
if {[info exists ::env(ECO_FLIP_FILE)] && [file exists $::env(ECO_FLIP_FILE)]} {
  set flip_file [open $::env(ECO_FLIP_FILE)]
  set flip_names [lsort -unique [split [string trim [read $flip_file]] \n]]
  close $flip_file
  foreach name $flip_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1028 "$::env(ECO_FLIP_FILE) names $name, which is not in the design"
    }
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    set orient [$inst getOrient]
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set shifted [$inst getBBox]
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + [lindex $corner 0] - [$shifted xMin]}] \
      [expr {[lindex [$inst getLocation] 1] + [lindex $corner 1] - [$shifted yMin]}]
    touch_cell_nets [list $inst]
    note "mirrored in place: $name ($orient to [$inst getOrient])"
    incr flipped
  }
}
check_placement -verbose
note "placement after repair: [llength $eco_added] new cells, [moved_cells] cells moved, $flipped of them mirrored"

# Nets to route again: every net on a new or resized cell, and those that lost a pin
global_connect
touch_cell_nets $eco_added
source $::env(PROJECT_DIR)/flow/guides.tcl
# Guide length of a net along its runs, leaving out the one-gcell guides of vias and pins
# (the measure of straighten_guides in guides.tcl)
proc guided_length {net} {
  set guided 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr guided [expr {[$box dx] + [$box dy] - 2 * $::guide_step}]
  }
  return $guided
}
# The guides of each net before its wire is removed, by name: layer, via layer, box,
# congested, connected to a pin, jumper
set prior_guides [dict create]
proc remove_wire {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [expr {[$guide getViaLayer] eq "NULL" ? [$guide getLayer] : [$guide getViaLayer]}]
    lappend guides [list [[$guide getLayer] getName] [$via getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides]} {
    dict set ::prior_guides [$net getName] $guides
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Distance from a point to a box, and the box's point nearest it
proc box_nearest {point x0 y0 x1 y1} {
  lassign $point x y
  set nx [expr {min(max($x, $x0), $x1)}]
  set ny [expr {min(max($y, $y0), $y1)}]
  return [list [expr {abs($x - $nx) + abs($y - $ny)}] $nx $ny]
}
# A net of 10 pins or more that had a route, and whose pins all lie within 10 gcells of
# its prior guides, gets those guides back when its new guides run more than 1.3 times
# what it needs (its prior guides and each new pin's distance to them) and 20 gcells more,
# with a guide on met1 to met4 from each new pin to the nearest prior guide and one on the
# pin's own routing layers. straighten_guides judges a net by its pins' half perimeter,
# which fits nets of a few pins, but a long net with many loads never exceeds it three
# times: in run 28, scan enable net scan_enable_1_43 (41 pins along 688 um) gained one
# load 6 um from another, and its new guides ran 1,973 um where the base's ran 800
# (routed wire 936 um in the base, 1,835 um after, 551 of them on met4); its slew at ss
# rose from 0.61 to 0.92 ns, and the repeater of the second sizing round, placed halfway
# along that route, stood 120 um south of the loads. In run 29, every rerouted net judged
# against its prior guides (66 of them) got guides over its pins' box instead; that box
# lay over nets that had gained a far load, such as core_addr[12] (34 um of guides in the
# base, a new load 470 um north), and the router left 132 shorts. In run 30 this gives
# five scan enable nets and gather_samples[1] their prior guides back. Returns the names
# of the nets changed.
proc restore_prior_guides {nets} {
  set step $::guide_step
  set tech [ord::get_db_tech]
  set changed {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
        || ![dict exists $::prior_guides [$net getName]] || [llength [$net getITerms]] < 10} {
      continue
    }
    set prior [dict get $::prior_guides [$net getName]]
    set prior_length 0
    foreach guide $prior {
      lassign $guide layer via x0 y0 x1 y1
      incr prior_length [expr {($x1 - $x0) + ($y1 - $y0) - 2 * $step}]
    }
    # Each pin's distance to the nearest prior guide, and that guide's nearest point
    set stubs {}
    set added 0
    set far 0
    foreach iterm [$net getITerms] {
      set point [pin_center $iterm]
      set best ""
      foreach guide $prior {
        lassign $guide layer via x0 y0 x1 y1
        set near [box_nearest $point $x0 $y0 $x1 $y1]
        if {$best eq "" || [lindex $near 0] < [lindex $best 0]} {
          set best $near
        }
      }
      lassign $best distance nx ny
      if {$distance > 10 * $step} {
        set far 1
        break
      }
      if {$distance > 0} {
        lappend stubs [list $iterm {*}$point $nx $ny]
        incr added $distance
      }
    }
    if {$far || [guided_length $net] <= 1.3 * ($prior_length + $added) + 20 * $step} {
      continue
    }
    $net clearGuides
    foreach guide $prior {
      lassign $guide layer via x0 y0 x1 y1 congested term jumper
      set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $made setIsConnectedToTerm $term
      $made setIsJumper $jumper
    }
    foreach stub $stubs {
      lassign $stub iterm x y nx ny
      foreach layer {met1 met2 met3 met4} {
        add_guide $net $layer $x $y $nx $ny
      }
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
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
# Both measures, each net judged once
proc straighten_all {nets} {
  set straight [straighten_guides $nets]
  set rest [lmap net $nets {expr {[$net getName] in $straight ? [continue] : $net}}]
  set long [restore_prior_guides $rest]
  return [list [llength $straight] [llength $long]]
}

set touched {}
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend touched $net
    remove_wire $net
  }
}
# The band runs close to full, so small overflows are left to the detailed router
global_route -end_incremental -allow_congestion
# Nets whose new guides run far around the band get guides over their pins' box instead
# (guides.tcl; run 20: gather_samples[79], 47 um in the base, came back with 993 um)
lassign [straighten_all $touched] straight long
note "guides: of [llength $touched] nets to route, $straight given guides over their pins' box for their\
  half perimeter, $long their prior guides back"

# Detailed routing
# The router can stop on a pin without an access point (DRT-1231) on an old cell beside
# the change. Routing again in this session stalled (see above), so the cells of the pins
# that the log names are added to ECO_FLIP_FILE and the run stops; the Makefile runs the
# ECO again in a new session, which mirrors them. The log is the one that the Makefile
# names for this step.
#
# Violations that the router leaves (on run 19's base: one met1 short between a rerouted
# signal and a rail, after the first route and again after the antenna round) are routed
# once more: the wires of the signal nets that the report names are removed and routed
# again, twice at most.
proc route_touched {} {
  global block touched
  set drc_path $::env(REPORTS_DIR)/6_eco_drc.rpt
  set route_args [list -output_drc $drc_path \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for {set again 0} {$again <= 2} {incr again} {
    file delete $drc_path
    if {[catch {detailed_route {*}$route_args} message]} {
      route_stopped $message
    }
    set text ""
    if {[file exists $drc_path]} {
      set file [open $drc_path]
      set text [read $file]
      close $file
    }
    set nets [dict create]
    foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    if {![dict size $nets] || $again == 2} {
      return
    }
    utl::warn FLW 1029 "[regexp -all {violation type} $text] routing violations left on\
      [dict size $nets] signal nets: their wires are removed and routed again"
    global_route -start_incremental
    dict for {name net} $nets {
      lappend touched $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
  }
}

proc route_stopped {message} {
  global block
  flush stdout
  after 2000
  set file [open $::env(LOG_DIR)/6_eco.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  set names {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend names [[$iterm getInst] getName]
    }
  }
  if {![llength $names] || ![info exists ::env(ECO_FLIP_FILE)]} {
    utl::error FLW 1027 "detailed route stopped ($message), and no pin without access was named"
  }
  set flip_file [open $::env(ECO_FLIP_FILE) a]
  puts $flip_file [join [lsort -unique $names] \n]
  close $flip_file
  utl::error FLW 1026 "detailed route stopped on pins without access ([join [lsort -unique $names]]),\
    listed in $::env(ECO_FLIP_FILE) to be mirrored in a new run"
}
route_touched

# Antenna repair of new violations only: a diode beside the first failing pin of each
# net, legalized alone, and the net routed again. The violations seen were on long met3
# runs, where one diode serves every gate on the run, so a net gets one diode in the first
# round. Later rounds put one beside every failing pin, since in run 24 two nets kept their
# violations through a second diode at their first pin (one of them on met1 at another
# gate's pin). Three rounds at most, then a last check.
set diode_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    set diode_master [$inst getMaster]
    break
  }
}
proc antenna_rounds {stage} {
  global base_antennas block diode_master touched
  for {set round 1} {$round <= 4} {incr round} {
    set path $::env(OBJECTS_DIR)/eco/antennas_${stage}_$round.log
    set new_antennas {}
    foreach name [antenna_nets $path] {
      if {$name ni $base_antennas} {
        lappend new_antennas $name
      }
    }
    note "$stage antenna check $round: [llength $new_antennas] nets with new violations"
    if {![llength $new_antennas] || $round == 4 || $diode_master eq ""} {
      break
    }
    set pins {}
    set net_name ""
    set pin ""
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^Net: (\S+)} $line -> net_name]} {
        set pin ""
      } elseif {[regexp {^ +Pin: +(\S+)} $line -> pin]} {
        continue
      } elseif {[string match *VIOLATED* $line] && $pin ne "" && $net_name in $new_antennas
                && [list $net_name $pin] ni $pins
                && ($round > 1 || [lsearch -index 0 $pins $net_name] < 0)} {
        lappend pins [list $net_name $pin]
      }
    }
    close $file
    global_route -start_incremental
    set diodes {}
    foreach item $pins {
      lassign $item net_name pin
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        continue
      }
      set diode [new_cell $diode_master]
      foreach iterm [$diode getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      lappend diodes $diode
    }
    legalize $diodes
    global_connect
    set antenna_nets {}
    foreach net_name $new_antennas {
      set net [$block findNet $net_name]
      lappend touched $net
      lappend antenna_nets $net
      remove_wire $net
    }
    global_route -end_incremental -allow_congestion
    lassign [straighten_all $antenna_nets] straight long
    note "$stage antenna round $round: [llength $diodes] diodes added, $straight nets given guides over their\
      pins' box, $long their prior guides back"
    route_touched
  }
}
antenna_rounds route

# Repair on the kit's extraction
# The placement estimate misses what the routes add: on run 20's base, the ECO's own check
# read +1.8 ns on its changed pins, where sign-off read -0.908 ns on three STATUS read
# endpoints, 571 pins over the slew limit and 18 over their load (rerouted nets around the
# site detoured up to 990 um). So the routed database is extracted with the kit's rules at
# each corner, in sessions of their own (route_eco_rcx.tcl: extraction here would reorder
# the wires that the router reads back). Drivers over a limit are made stronger by the
# ratio of their miss (size_drivers.tcl), setup misses are repaired by sizing alone, so
# that no cell is added, and the resized cells are legalized alone and their nets routed
# again. ECO_REPAIR_ROUNDS rounds at most (the Makefile says why), and the last round's
# routes are extracted and judged again, so that the log shows what the rounds left: in
# run 28 the second, last round put a repeater on scan_enable_1_43 that no check saw, and
# sign-off found its 29 loads at 0.918 ns of slew at ss.
proc extract_corners {stem} {
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
  set ::routed_db $::env(RESULTS_DIR)/$stem.odb
  extract_written $stem
}
# Both corners at once, each in a session of its own
proc extract_written {stem} {
  set commands {}
  foreach corner {slow fast} {
    lappend commands "ODB=$::env(RESULTS_DIR)/$stem.odb SPEF=$::env(RESULTS_DIR)/${stem}_$corner.spef\
      RCX_RULES=$::env(RCX_RULES_$corner) openroad -no_init -exit $::env(PROJECT_DIR)/flow/route_eco_rcx.tcl\
      > $::env(LOG_DIR)/${stem}_rcx_$corner.log 2>&1 & pids=\"\$pids \$!\""
  }
  exec sh -c "pids=; [join $commands {; }]; for pid in \$pids; do wait \$pid || exit 1; done"
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
source $::env(PROJECT_DIR)/flow/size_drivers.tcl
# Repeaters only within the ECO's goal of 150 added cells, diodes aside, with two kept
# back: the first nets of the limit report take them
proc cells_counted {} {
  global eco_added
  return [llength [lsearch -all -not [lmap inst $eco_added {[$inst getMaster] getType}] CORE_ANTENNACELL]]
}
rename repeat_wires repeat_all_wires
proc repeat_wires {nets round} {
  set budget [expr {max(0, 148 - [cells_counted])}]
  foreach net [lrange $nets $budget end] {
    note "round $round: [$net getName] has the strongest driver of its kind, left (the goal's cells are used)"
  }
  return [repeat_all_wires [lrange $nets 0 [expr {$budget - 1}]] $round]
}
for {set round 1} {1} {incr round} {
  extract_corners 6_eco_routed_$round
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  note "routed, extracted ($round): setup [format %.3f $setup] ns,\
    [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the load limit"
  if {$setup >= 0.05 && ![limit_misses]} {
    break
  }
  if {$round > $::env(ECO_REPAIR_ROUNDS)} {
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(OBJECTS_DIR)/eco/limits_left.rpt
    note "after $::env(ECO_REPAIR_ROUNDS) repair rounds: setup [format %.3f $setup] ns and [limit_misses] limit\
      misses left (limits_left.rpt)"
    break
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  global_route -start_incremental
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(OBJECTS_DIR)/eco/limits_$round.rpt
  size_drivers $::env(OBJECTS_DIR)/eco/limits_$round.rpt eco_$round
  if {[sta::worst_slack_cmd max] < 0.05e-9} {
    repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  }
  set resized {}
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
      lappend added $inst
      lappend eco_added $inst
      lappend repair_added $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  note "repair on the extraction ($round): [llength $resized] cells resized, [llength $added] added"
  legalize [concat $resized $added]
  set resized [concat $resized $added]
  set nets [dict create]
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    lappend touched $net
    remove_wire $net
  }
  global_route -end_incremental -allow_congestion
  lassign [straighten_all [dict values $nets]] straight long
  note "guides ($round): of [dict size $nets] nets to route, $straight given guides over their pins' box for\
    their half perimeter, $long their prior guides back"
  route_touched
  antenna_rounds repair_$round
}

# Violations that name a touched net or a new cell; the rest are the base's
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
set added_names [lmap inst $eco_added {$inst getName}]
set violations 0
set own_violations 0
set drc_text ""
if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set drc_text [read $drc]
  close $drc
}
foreach line [split $drc_text \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {([string match net:* $source] && [string range $source 4 end] in $touched_names)
        || ([string match inst:* $source] && [string range $source 5 end] in $added_names)} {
        incr own_violations
        break
      }
    }
  }
}
note "nets rerouted: [llength $touched_names], routing violations: $own_violations on them, $violations in all"

# Added and removed cells, by name, for the sign-off's frozen exceptions
set cell_list [open $::env(REPORTS_DIR)/eco_cells.rpt w]
foreach inst $eco_added {
  puts $cell_list "added [$inst getName] [[$inst getMaster] getName] [format_um [expr {[lindex [$inst getLocation] 0] / double($dbu)}]] [format_um [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]"
}
foreach name $eco_removed {
  puts $cell_list "removed $name"
}
close $cell_list

# Filler cells
# The base's fillers are named by row and site, so refilling gives them back unchanged
# wherever no cell was added or removed.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
note "ECO site: [format %.1f $density_before]% dense before, [format %.1f [site_density]]% after"
set diode_count [llength [lsearch -all [lmap inst $eco_added {[$inst getMaster] getType}] CORE_ANTENNACELL]]
note "cells added: [llength $eco_added] in all, [expr {[llength $eco_added] - $diode_count}] without the\
  $diode_count antenna diodes ([llength $repair_added] of them by repair), removed: [llength $eco_removed]"

# Proof of the patched database against the reference at every compared pin
read_drivers base $block
foreach table {base_key base_value base_support gate_keys} {
  array unset $table
}
set outputs {}
foreach pair [endpoint_pairs $reference] {
  lappend outputs [list "e[llength $outputs]" {*}[lrange $pair 1 2] ""]
}
set failing [failing_outputs $::env(OBJECTS_DIR)/eco $outputs]
note "proof of the patched database: [llength $outputs] pins, [llength $failing] differ"
if {[llength $failing]} {
  utl::error FLW 1024 "the patched database differs from the reference at [llength $failing] pins"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after, on the kit's extraction of the written database
extract_written 6_1_fill
set slack_after [gather_slack]
note "gather region worst setup slack at ss: [format %.3f $slack_before] ns before, [format %.3f $slack_after] ns after"
set new_pins {}
foreach flop $flops {
  foreach pin {D DE} {
    if {[$flop findITerm $pin] ne "NULL" && [[$flop findITerm $pin] getNet] ne "NULL"} {
      lappend new_pins {*}[get_pins "[$flop getName]/$pin"]
    }
  }
}
foreach pair $changed {
  lappend new_pins {*}[get_pins [lindex $pair 0]]
}
foreach pin $scan_pins {
  lappend new_pins {*}[get_pins $pin]
}
foreach {check corner} {max slow max fast min slow min fast} {
  set worst 1e9
  foreach path [find_timing_paths -to $new_pins -path_delay $check -corner $corner -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  note "new and changed pins, [expr {$check eq "max" ? "setup" : "hold"}] at $corner: [format %.3f $worst] ns"
  if {$worst < 0} {
    utl::warn FLW 1025 "the ECO's own pins miss [expr {$check eq "max" ? "setup" : "hold"}] at $corner by [format %.3f [expr {-$worst}]] ns"
  }
}

close $report
