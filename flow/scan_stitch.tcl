# Scan chains by location, after global placement
# Seven balanced chains on clk_core and one on clk_reg. Each chain follows the placed flops
# in stripes of eight rows, west to east and back, so every scan connection is short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe_height [expr {8 * 2.72}]

# Clock domain of a flop: the clock port behind its CLK pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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

# Order along stripes of the core, alternating direction
proc stripe_order {insts stripe_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Scan flops by domain
set domains [dict create clk_core {} clk_reg {}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 931 "[$inst getName] has its clock from '$root', not clk_core or clk_reg"
  }
  dict lappend domains $root $inst
  lappend flops $inst
}

# A synchronizer's first stage is stitched right ahead of the flop that it feeds, so its
# output reaches that flop alone and no chain ends on it.
set follower [dict create]
foreach inst $flops {
  if {![string match *.first_stage* [$inst getName]]} {
    continue
  }
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    utl::error FLW 932 "[$inst getName] feeds no second stage"
  }
  dict set follower $inst $next
}
set followers [dict values $follower]

proc place_units {insts follower followers stripe_height} {
  set leaders {}
  foreach inst $insts {
    if {$inst ni $followers} {
      lappend leaders $inst
    }
  }
  set order {}
  foreach inst [stripe_order $leaders $stripe_height] {
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  return $order
}

# Seven chains of equal length on clk_core, the last chain on clk_reg
set core_order [place_units [dict get $domains clk_core] $follower $followers $stripe_height]
set core_chains 7
set count [llength $core_order]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {round(($chain + 1) * $count / double($core_chains))}]
  # Never cut between a first stage and its follower
  if {$end < $count && [dict exists $follower [lindex $core_order [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains [place_units [dict get $domains clk_reg] $follower $followers $stripe_height]

# Stitch: scan_in[i], the flops in order, scan_out[i]
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out was tied low in the netlist; the tie goes if nothing else uses it
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  set domain [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
  puts $report "chain $chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 934 "chain $chain on $domain: [llength $members] flops,\
    [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

# Port buffers on the scan ports
# The flow buffers the ports before the chains exist, so each scan port gets its buffer
# here, placed at the pin, and the flops never meet a port directly.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
proc pin_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
  return [list $x $y]
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_$direction\[$chain\]"]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_buffer "scan_${direction}_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_${direction}_buffered_$chain"]
    if {$direction eq "in"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
    } else {
      $bterm disconnect
      $bterm connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
    }
    $buffer setLocation {*}[pin_location $bterm]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 935 "[expr {2 * [llength $chains]}] scan port buffers placed at their pins"
