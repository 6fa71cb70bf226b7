# Post-route repair on the routed database
# The router's detours and the diodes of its antenna round leave long nets over the slew
# and capacitance limits at ss (run 18: 105 pins, mostly buffers of the placement repair
# driving 250 to 680 um), three SRAM read pins over their load, and 25 nets over the
# antenna ratio. They are repaired here on extracted parasitics, then the antenna nets in
# rounds on the detailed wires. Only new and resized cells move, and only the nets that
# they touch are routed again. The ECO site keeps its blockages.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# The platform's excluded cells stay excluded here too: without this, run 21's setup repair
# in the sizing round put a probec_p_8 in place of a buf_6 (wire18263), and sign-off then
# found both supply nets cut in pieces
set_dont_use $::env(DONT_USE_CELLS)

# Padding, the layer reserves and the flow's false path, as at global routing. On a routed
# database no cell is moved out of the ECO site.
set ::eco_site_routed 1
source $::env(PROJECT_DIR)/flow/route_settings.tcl
# The ECO site's members keep their masters: every free stretch of the site is blocked, so
# a member that grew would be legalized out of the site (run 20: two sample registers
# ended more than 20 um outside). Nets that they drive are buffered instead.
foreach inst $eco_members {
  $inst setDoNotTouch 1
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/route_eco.rpt w]
proc note {message} {
  upvar #0 report report
  puts $report $message
  flush $report
  utl::info FLW 961 $message
}

proc timing_summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  note "$label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $slew pins over the slew limit, $cap over the capacitance limit"
  return [expr {$slew + $cap}]
}

# Detailed routing of the touched nets
# The router can stop on a pin without an access point (DRT-1231) on a net beside the
# change. That net's wire is removed too, from the pin named in the log, and the route
# runs again. Signal nets that the router's report still names after its last iteration
# are routed again, twice at most, as in the ECO (flow/eco.tcl). The route keeps the flow's
# 30 iterations: ending at the tenth, as the ECO does, left 10 violations on 8 nets in run
# 21's first round, and each route again costs another 10 to 15 minutes here.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log_file $::env(LOG_DIR)/5_2_route_eco.log
set diode_prefix ANTENNA_ROUTED
source $::env(PROJECT_DIR)/flow/route_lib.tcl

# Driver sizing on extracted parasitics (size_drivers.tcl)
source $::env(PROJECT_DIR)/flow/size_drivers.tcl

# One round: repair on extracted parasitics, the changed nets routed again, antennas
# The rerouted nets can detour through the crowded band (run 18's database: a net between
# two cells 14 um apart came back with 150 fF), so a second round repairs what the first
# left, on a new extraction. Pins still over their limit whose nets repair left alone are
# routed again as well. The incremental routes keep the layer reserves: without them the
# router stalled at about 8,200 violations on run 18's database.
proc repair_round {round {mode repair}} {
  upvar #0 block block touched touched
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set crowded [crowded_ties]
  note "round $round: [dict size $crowded] tie cells closer than a site to a neighbour, free to move"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $crowded $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Slew and capacitance, then setup and hold only if sign-off would miss them, with small
  # margins, since each buffer is another net to route
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/route_eco_limits_$round.rpt
  global_route -start_incremental
  if {$mode eq "size"} {
    size_drivers $::env(REPORTS_DIR)/route_eco_limits_$round.rpt $round
  } else {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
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
      }
    }
  }
  set rerouted 0
  set file [open $::env(REPORTS_DIR)/route_eco_limits_$round.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::error FLW 967 "limit report names $inst_name/$pin_name, which is not in the design"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr rerouted
      }
    }
  }
  close $file
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "round $round: $added cells added, $resized resized, $moved moved, [dict size $touched] nets to route again ($rerouted of them unchanged but over a limit)"
  # The band runs close to full, so small overflows are left to the detailed router
  global_route -end_incremental -allow_congestion
  route_touched

  # Antennas on the detailed wires. The flow's repair leaves alone every net that has a
  # diode already (GRT-0243), so later passes put a diode beside each failing gate pin.
  set diodes_before [count_diodes]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set path $::env(REPORTS_DIR)/route_eco_antennas_${round}_$pass.log
    set antenna_nets [check_antennas -report_file $path]
    note "round $round, antenna pass $pass: $antenna_nets nets over the ratio"
    if {!$antenna_nets} {
      break
    }
    if {$pass == 1} {
      repair_antennas -iterations 1 -allow_congestion
    } else {
      diodes_at_pins $path ${round}_$pass
    }
    route_touched
  }
  note "round $round: [expr {[count_diodes] - $diodes_before}] diodes added"
}

# First round on the router's database, extracted before this session (Makefile)
read_corners 5_2_route_drt
timing_summary "routed"
repair_round 1

# Second round on a new extraction
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco1.odb
extract_corners 5_2_route_eco1
read_corners 5_2_route_eco1
if {[timing_summary "after round 1"]} {
  repair_round 2
}

# One round of driver sizing on a new extraction (a second one took too long for the
# run's time: each round routes again and repairs antennas in 10 to 15-minute routes)
for {set round 3} {$round <= 3} {incr round} {
  set stem 5_2_route_eco[expr {$round - 1}]
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
  set ::routed_db $::env(RESULTS_DIR)/$stem.odb
  extract_corners $stem
  read_corners $stem
  if {![timing_summary "after round [expr {$round - 1}]"]} {
    break
  }
  repair_round $round size
}

if {![design_is_routed]} {
  utl::error FLW 965 "nets are left unrouted after the repair"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log]
note "antenna nets after the repair: $antenna_nets"
global_connect
close $report
foreach inst $eco_members {
  $inst setDoNotTouch 0
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
