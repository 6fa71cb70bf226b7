# Placement targets, clock leaves and scan chains for the cells of an ECO

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Targets by averaging, over a few rounds, the places of each new cell's neighbours: the
# drivers of the nets that it reads and the loads of the nets that it drives, new cells
# at their current targets. Nets with many loads (resets, enables) say nothing about
# place and are left out. Cells in fixed keep the places given there.
proc place_targets {cells {fixed {}}} {
  set targets [dict create]
  foreach inst $cells {
    dict set targets $inst {}
  }
  set targets [dict merge $targets $fixed]
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      if {[dict exists $fixed $inst]} {
        continue
      }
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
          continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$other isOutputSignal] == $output} {
            continue
          }
          if {[dict exists $targets $neighbour]} {
            lappend points {*}[list [dict get $targets $neighbour]]
          } elseif {[$neighbour isPlaced]} {
            lappend points [inst_centre $neighbour]
          }
        }
        if {!$output} {
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
      set points [lsearch -all -inline -not -exact $points {}]
      if {[llength $points]} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        dict set targets $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
      }
    }
  }
  return $targets
}

# Leaf nets of one clock: nets that reach register clock pins and whose key names the
# clock's port or gate, so that a leaf behind a clock gate never serves a free clock.
# Each leaf is {net points}, its driver's place first and then its registers'.
proc clock_leaves {key} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_key base [$net getName]] ne $key} {
      continue
    }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list [inst_centre [$iterm getInst]]]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [cell_kind [$iterm getInst]] eq "register"} {
        lappend sinks [inst_centre [$iterm getInst]]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net [concat $driver $sinks]]
    }
  }
  return $leaves
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The leaf nearest to the flop, by its driver or nearest register, of those that have
# taken fewer than two new flops. Returns {index point}: the leaf's place in the list and
# its point nearest to the flop, or {-1 {}}.
proc leaf_for_flop {leaves point taken} {
  set best -1
  set best_point {}
  set best_distance 1e18
  set index 0
  foreach leaf $leaves {
    lassign $leaf net points
    if {[dict get $taken $net] < 2} {
      foreach other $points {
        if {[distance $other $point] < $best_distance} {
          set best_distance [distance $other $point]
          set best $index
          set best_point $other
        }
      }
    }
    incr index
  }
  return [list $best $best_point]
}

# Scan chain report: {index domain scan_in scan_out members} for each chain
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index domain input output count]} {
      lappend chains [list $index $domain $input $output {}]
    } elseif {[regexp {^  (\S+)$} $line -> member]} {
      set chain [lindex $chains end]
      lset chain 4 [concat [lindex $chain 4] [list $member]]
      lset chains end $chain
    }
  }
  close $file
  foreach chain $chains {
    if {[llength [lindex $chain 4]] == 0} {
      utl::error FLW 1011 "scan chain [lindex $chain 0] in $path has no flops"
    }
  }
  return $chains
}

proc write_chains {path chains} {
  set file [open $path w]
  foreach chain $chains {
    lassign $chain index domain input output members
    puts $file "chain $index $domain $input $output [llength $members]"
    foreach member $members {
      puts $file "  $member"
    }
  }
  close $file
}

# A new flop goes in ahead of a flop of a chain of its domain, at least eight places from
# either end and never behind a synchroniser's first stage. Of the chains that keep the
# domain's lengths within two flops of each other, it takes the place with the shortest scan
# wire from the driver of that flop's scan input through the new flop to that flop, ahead of
# a flop on its own clock leaf where there is one. It takes over that flop's scan input, and
# the flop reads the new one's output. On a shared leaf both scan hops see the clock skew
# that the old hop saw: in run 24, u_regs.clip_open went ahead of a flop on another leaf and
# missed hold by 45 ps at ff.
proc scan_driver_point {member} {
  set net [[$member findITerm SCD] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  return [inst_centre $member]
}

proc stitch {chains flop domain} {
  set block [ord::get_db_block]
  set point [inst_centre $flop]
  set lengths {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $domain} {
      lappend lengths [llength [lindex $chain 4]]
    }
  }
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  set best_cost 1e18
  foreach pass {leaf any} {
    foreach chain $chains {
      lassign $chain index chain_domain input output members
      if {$chain_domain ne $domain} {
        continue
      }
      set grown [llength $members]
      set others [lreplace $lengths [lsearch $lengths $grown] [lsearch $lengths $grown] [expr {$grown + 1}]]
      if {[tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others] > 2} {
        continue
      }
      for {set position 8} {$position < [llength $members] - 8} {incr position} {
        if {[string match *.first_stage* [lindex $members [expr {$position - 1}]]]} {
          continue
        }
        set member [$block findInst [lindex $members $position]]
        if {$pass eq "leaf" && [[$member findITerm CLK] getNet] ne $leaf} {
          continue
        }
        set member_point [inst_centre $member]
        if {[distance $member_point $point] > $best_cost} {
          continue
        }
        set driver_point [scan_driver_point $member]
        set cost [expr {[distance $driver_point $point] + [distance $point $member_point]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $position $member]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 1012 "no $domain scan chain for [$flop getName]"
  }
  lassign $best index position member
  set scan_data [$member findITerm SCD]
  set previous [$scan_data getNet]
  [$flop findITerm SCD] connect $previous
  [$flop findITerm SCE] connect [[$member findITerm SCE] getNet]
  $scan_data disconnect
  $scan_data connect [[$flop findITerm Q] getNet]
  set chain [lindex $chains $index]
  lset chain 4 [linsert [lindex $chain 4] $position [$flop getName]]
  lset chains $index $chain
  return [list $chains $index [$member getName] [$previous getName]]
}

# Each input of a new cell moves to the copy of its net (the same key) whose driver is
# nearest, so that it leaves buffer trees at their nearest leaf. Copies behind hold delay
# cells are passed over, since their slow edges are meant for scan inputs only.
proc nearest_copies {cells} {
  global base_nets_of base_key
  set block [ord::get_db_block]
  foreach inst $cells {
    set point [inst_centre $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {![info exists base_key([$net getName])]} {
        continue
      }
      set key $base_key([$net getName])
      if {![info exists base_nets_of($key)] || [llength $base_nets_of($key)] < 2} {
        continue
      }
      set best $net
      set best_distance 1e18
      foreach name $base_nets_of($key) {
        set copy [$block findNet $name]
        if {$copy eq "NULL"} {
          continue
        }
        foreach other [$copy getITerms] {
          if {[string match dly* [cell_class [[$other getInst] getMaster]]]
              || [string match clkdly* [cell_class [[$other getInst] getMaster]]]} {
            continue
          }
          if {[$other isOutputSignal] && [distance [inst_centre [$other getInst]] $point] < $best_distance} {
            set best_distance [distance [inst_centre [$other getInst]] $point]
            set best $copy
          }
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
      }
    }
  }
}
