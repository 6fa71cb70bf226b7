# Routing steps on a routed database, for the routed repair stage (route_eco.tcl) and the
# last-fix stage (route_fix.tcl)
# The caller defines 'note' and the globals 'block' and 'touched' (a dict of net name to
# net, the nets that lost their wires), and sets 'route_args' and 'log_file', and may set
# 'diode_prefix' for the names of the diodes that it adds.

# One detailed route of the nets without wires. The router can stop on a pin without an
# access point (DRT-1231) on a net beside the change; that net's wire is removed too, from
# the pin named in the log, and the route runs again.
proc route_once {} {
  upvar #0 route_args route_args log_file log_file block block touched touched
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt == 10} {
      utl::error FLW 971 "detailed route stopped $attempt times, last on: $message"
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
      utl::error FLW 972 "detailed route stopped ($message), and no wire was left to clear"
    }
    utl::warn FLW 973 "detailed route stopped ($message): $cleared wires cleared, attempt [expr {$attempt + 1}]"
  }
}

# Signal nets that the router's report still names after its last iteration lose their
# wires and are routed again, twice at most. Returns the violations left.
proc route_touched {} {
  upvar #0 route_args route_args block block touched touched
  set drc_path [lindex $route_args [expr {[lsearch $route_args -output_drc] + 1}]]
  for {set again 0} {1} {incr again} {
    file delete $drc_path
    route_once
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
    set left [regexp -all {violation type} $text]
    if {![dict size $nets] || $again == 2} {
      return $left
    }
    utl::warn FLW 974 "$left routing violations left on [dict size $nets] signal nets: their wires\
      are removed and routed again"
    global_route -start_incremental
    dict for {name net} $nets {
      dict set touched $name $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
  }
}

proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# A diode beside each failing gate pin of an antenna report, legalized alone. It starts at
# the pin itself, since a macro's origin can lie hundreds of microns from its pin.
proc diodes_at_pins {report_path name} {
  upvar #0 block block touched touched
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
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
      utl::error FLW 975 "antenna report names pin $pin, which is not in the design"
    }
    set net [$iterm getNet]
    set prefix [expr {[info exists ::diode_prefix] ? $::diode_prefix : "ANTENNA_FIX"}]
    set diode [odb::dbInst_create $block $diode_master "${prefix}_${name}_[llength $diodes]"]
    [$diode findITerm DIODE] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Antennas on the detailed wires, in up to four passes: the flow's repair first, then a
# diode beside each failing gate pin, since the flow's repair leaves alone every net that
# has a diode already (GRT-0243). Returns the nets still over the ratio.
proc antenna_passes {stage} {
  set nets 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set path $::env(REPORTS_DIR)/${stage}_antennas_$pass.log
    set nets [check_antennas -report_file $path]
    note "$stage, antenna pass $pass: $nets nets over the ratio"
    if {!$nets} {
      break
    }
    if {$pass == 1} {
      repair_antennas -iterations 1 -allow_congestion
    } else {
      diodes_at_pins $path ${stage}_$pass
    }
    route_touched
  }
  return $nets
}

# Parasitics at each corner with the kit's rules for it, each extracted in a session of its
# own (route_eco_rcx.tcl), since extraction here would reorder the wires that the router
# must read back
proc read_corners {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
proc extract_corners {stem} {
  set commands {}
  foreach corner {slow fast} {
    lappend commands "ODB=$::env(RESULTS_DIR)/$stem.odb SPEF=$::env(RESULTS_DIR)/${stem}_$corner.spef\
      RCX_RULES=$::env(RCX_RULES_$corner) openroad -no_init -exit $::env(PROJECT_DIR)/flow/route_eco_rcx.tcl\
      > $::env(LOG_DIR)/${stem}_rcx_$corner.log 2>&1 & pids=\"\$pids \$!\""
  }
  exec sh -c "pids=; [join $commands {; }]; for pid in \$pids; do wait \$pid || exit 1; done"
}

# Tie cells closer than a site to a neighbour
# The conb_1 padding (detail_place.tcl) holds only where the legalizer places a cell. A
# diode that the antenna repair put beside a tie cell broke it, and the routed repair's
# placement check then stopped (run 35), so such a tie cell is left free to move there.
proc crowded_ties {} {
  upvar #0 block block
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
      dict lappend ties [[$inst getBBox] yMin] $inst
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set gap [$site getWidth]
  set crowded [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $ties [$box yMin]] || ![$inst isPlaced]} {
      continue
    }
    foreach tie [dict get $ties [$box yMin]] {
      set tie_box [$tie getBBox]
      if {$tie ne $inst && [$box xMin] < [$tie_box xMax] + $gap && [$box xMax] > [$tie_box xMin] - $gap} {
        dict set crowded $tie 1
      }
    }
  }
  return $crowded
}
