# Post-route repair on the routed database
# The last slew, capacitance, setup and hold misses and the antenna nets that detailed
# routing leaves are fixed here, on extracted parasitics. Only new and resized cells may
# move, and only the nets that they touch are routed again. The ECO site keeps its blockages.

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
  utl::info FLW 961 $message
}

# Parasitics extracted in a session of its own (route_eco_rcx.tcl), since extraction here
# would reorder the wires that the router must read back
read_spef $::env(RESULTS_DIR)/5_2_route_drt.spef
proc timing_summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  note "$label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

# Cells, sizes and places before
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
timing_summary "routed"

# Old cells stay locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# New and resized cells are free to move
proc free_changed_cells {} {
  upvar #0 block block masters masters
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName])
        && [$inst getPlacementStatus] ne "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Nets on new, resized and moved cells lose their wires, to be routed again
set touched [dict create]
proc mark_changed_cells {} {
  upvar #0 block block masters masters places places touched touched
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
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
}

# Slew, capacitance, setup and hold
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
free_changed_cells
detailed_placement
mark_changed_cells
# The band runs close to full, so small overflows are left to the detailed router
global_route -end_incremental -allow_congestion
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
note "timing repair: $added cells added, $resized resized"

# Antennas on the routed wires
# Each net over the ratio is routed again with its diode or jumper.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas_before.log]
note "antenna nets after detailed routing: $antenna_nets"
if {$antenna_nets} {
  set file [open $::env(REPORTS_DIR)/route_eco_antennas_before.log]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  close $file
  global_route -start_incremental
  repair_antennas -iterations 1 -ratio_margin 10
  free_changed_cells
  detailed_placement
  mark_changed_cells
  global_route -end_incremental -allow_congestion
}
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
note "antenna repair: $diodes diodes added"

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Detailed routing of the touched nets
# The router can stop on a pin without an access point (DRT-1231) on a net beside the
# change. That net's wire is removed too, from the pin named in the log, and the route
# runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log_file $::env(LOG_DIR)/5_2_route_eco.log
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
note "nets rerouted: [dict size $touched]"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log]
note "antenna nets after the repair: $antenna_nets"
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
