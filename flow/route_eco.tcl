# Post-route repair on the routed database
# The router's detours and the diodes of its antenna round leave long nets over the slew
# and capacitance limits at ss (run 18: 105 pins, mostly buffers of the placement repair
# driving 250 to 680 um), three SRAM read pins over their load, and 25 nets over the
# antenna ratio. They are repaired here on extracted parasitics, then the antenna nets in
# rounds on the detailed wires, as the router's own stage does. Only new and resized cells
# move, and only the nets that they touch are routed again. The ECO site keeps its
# blockages.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Padding, the layer reserves and the flow's false path, as at global routing. On a routed
# database no cell is moved out of the ECO site.
set ::eco_site_routed 1
source $::env(PROJECT_DIR)/flow/route_settings.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/route_eco.rpt w]
proc note {message} {
  upvar #0 report report
  puts $report $message
  flush $report
  utl::info FLW 961 $message
}

# Parasitics extracted in a session of its own (route_eco_rcx.tcl), since extraction here
# would reorder the wires that the router must read back
read_spef $::env(RESULTS_DIR)/5_2_route_drt.spef
proc timing_summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  note "$label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $slew pins over the slew limit, $cap over the capacitance limit"
}

# Cells, sizes and places before
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
timing_summary "routed"
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas_before.log]
note "antenna nets after detailed routing: $antenna_nets"

# Old cells stay locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Slew and capacitance on the extracted wires. Setup and hold are repaired only if sign-off
# would miss them, with small margins, since each buffer is another net to route.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
if {[sta::worst_slack_cmd max] < 0.05e-9} {
  repair_timing -setup -setup_margin 0.05 -verbose
}
if {[sta::worst_slack_cmd min] < 0.02e-9} {
  repair_timing -hold -hold_margin 0.03 -verbose
}

# New and resized cells are legalized; the rest stay where they are
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {(![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName])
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

# Nets on new, resized and moved cells lose their wires, to be routed again
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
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
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
note "repair: $added cells added, $resized resized, $moved moved, [dict size $touched] nets to route again"
# The band runs close to full, so small overflows are left to the detailed router
global_route -end_incremental -allow_congestion

# Detailed routing of the touched nets
# The router can stop on a pin without an access point (DRT-1231) on a net beside the
# change. That net's wire is removed too, from the pin named in the log, and the route
# runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log_file $::env(LOG_DIR)/5_2_route_eco.log
proc route_touched {} {
  upvar #0 route_args route_args log_file log_file block block touched touched
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt == 10} {
      utl::error FLW 963 "detailed route stopped $attempt times, last on: $message"
    }
    flush stdout
    after 2000
    set file [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set cleared 0
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr cleared
      }
    }
    if {!$cleared} {
      utl::error FLW 964 "detailed route stopped ($message), and no wire was left to clear"
    }
    utl::warn FLW 962 "detailed route stopped ($message): $cleared wires cleared, attempt [expr {$attempt + 1}]"
  }
}
route_touched
note "nets routed again after the repair: [dict size $touched]"

# Antennas on the detailed wires, in rounds
# The first round is the flow's repair. It leaves alone every net that has a diode already
# (GRT-0243), and 25 such nets stayed over the ratio in run 18, so later rounds put a diode
# beside each failing gate pin themselves. Each round's nets are routed again.
set diode_master ""
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getName] eq "sky130_fd_sc_hd__diode_2"} {
      set diode_master $cell
    }
  }
}
proc diodes_at_pins {report_path round} {
  upvar #0 block block diode_master diode_master touched touched masters masters
  set failing [dict create]
  set net_name ""
  set pin ""
  set file [open $report_path]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin ""
    } elseif {[regexp {^ +Pin: +(\S+)} $line -> pin]} {
      continue
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set failing $pin $net_name
    }
  }
  close $file
  global_route -start_incremental
  set diodes {}
  dict for {pin net_name} $failing {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 966 "antenna report names pin $pin, which is not in the design"
    }
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_ROUTED_${round}_[llength $diodes]"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    dict set touched [$net getName] $net
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net_name [lsort -unique [dict values $failing]] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  return [llength $diodes]
}

set diodes_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes_before
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set path $::env(REPORTS_DIR)/route_eco_antennas_$round.log
  set antenna_nets [check_antennas -report_file $path]
  note "antenna round $round: $antenna_nets nets over the ratio"
  if {!$antenna_nets} {
    break
  }
  if {$round == 1} {
    repair_antennas -iterations 1 -allow_congestion
  } else {
    note "antenna round $round: [diodes_at_pins $path $round] diodes beside failing pins"
  }
  route_touched
}
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
note "antenna repair: [expr {$diodes - $diodes_before}] diodes added"

if {![design_is_routed]} {
  utl::error FLW 965 "nets are left unrouted after the repair"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log]
note "antenna nets after the repair: $antenna_nets"
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
