# Driver sizing on extracted parasitics, for the routed repair stage (route_eco.tcl) and the
# clip guard ECO (eco.tcl). Each caller defines 'note' and the global 'block'.
#
# The resizer chooses and sizes its buffers by its own wire estimate, which sees neither the
# routed detours nor the diodes (run 20: a clkbuf_1 of the first round driving 340 um at
# 1.27 ns, and 61 more pins up to 1.0 ns at ss after two rounds). Here each net over a
# limit in the extracted timing gets a stronger driver of the same function, by the ratio
# of its worst slew or load to the limit, since a driver's output slew falls about as its
# strength grows. A driver that is held (an ECO site member) gets a buffer beside it
# instead. Macro and port drivers and clock nets are left and reported.
set dont_use_patterns [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
proc stronger_master {master factor} {
  global dont_use_patterns
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> stem drive]} {
    return "NULL"
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {[string first ${stem}_ $name] != 0} {
        continue
      }
      set size [string range $name [string length ${stem}_] end]
      if {![string is digit -strict $size] || $size <= $drive
          || [lsort [lmap mterm [$cell getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set banned 0
      foreach pattern $dont_use_patterns {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned} {
        dict set sizes $size $cell
      }
    }
  }
  set chosen ""
  foreach size [lsort -integer [dict keys $sizes]] {
    set chosen $size
    if {$size >= $drive * $factor} {
      break
    }
  }
  return [expr {$chosen eq "" ? "NULL" : [dict get $sizes $chosen]}]
}

proc size_drivers {report_path round} {
  upvar #0 block block
  # Worst ratio of value to limit on each net, from the limit report
  set ratios [dict create]
  set section ""
  set file [open $report_path]
  foreach line [split [read $file] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit value]} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)$} $pin -> inst_name pin_name]} {
      note "round $round: port $pin over its $section limit, left"
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 967 "limit report names $pin, which is not in the design"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || $limit <= 0} {
      continue
    }
    set ratio [expr {$value / $limit}]
    if {![dict exists $ratios $net] || [dict get $ratios $net] < $ratio} {
      dict set ratios $net $ratio
    }
  }
  close $file
  set resized 0
  set buffered 0
  set left 0
  set wire_nets {}
  dict for {net ratio} $ratios {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [[[$driver getInst] getMaster] isBlock]} {
      note "round $round: [$net getName] over a limit by [format %.2f $ratio] is driven by a port, a macro or a clock, left"
      incr left
      continue
    }
    set inst [$driver getInst]
    set factor [expr {int(ceil($ratio * 1.25))}]
    if {[$inst isDoNotTouch]} {
      set location [$inst getLocation]
      set dbu [$block getDbUnitsPerMicron]
      # The resizer inserts nothing beside a held cell, so the hold is lifted for the insertion
      $inst setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name size_${round}_buf_$buffered
      $inst setDoNotTouch 1
      incr buffered
      continue
    }
    set master [stronger_master [$inst getMaster] $factor]
    if {$master eq "NULL"} {
      lappend wire_nets $net
      continue
    }
    $inst swapMaster $master
    incr resized
  }
  set repeated [repeat_wires $wire_nets $round]
  incr left [expr {[llength $wire_nets] - $repeated}]
  note "round $round: [dict size $ratios] nets over a limit, $resized drivers made stronger, $buffered held drivers buffered,\
    $repeated long wires repeated, $left left"
}

# Repeaters on long wires
# A net whose driver is already the strongest of its kind is held up by its wire. It gets a
# buffer halfway along its routed path (route_midpoints.py, on the routed database that the
# caller names in ::routed_db), which drives the loads beyond that point. A caller that
# must add no cell sets ::no_repeaters.
proc repeat_wires {nets round} {
  if {![llength $nets] || ![info exists ::routed_db] || [info exists ::no_repeaters]} {
    foreach net $nets {
      note "round $round: [$net getName] has the strongest driver of its kind, left (no repeaters here)"
    }
    return 0
  }
  set stem $::env(OBJECTS_DIR)/midpoints_$round
  set file [open $stem.nets w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
  exec env ODB=$::routed_db NETS=$stem.nets OUTPUT=$stem.txt \
    openroad -python -no_init -exit $::env(PROJECT_DIR)/flow/route_midpoints.py > $stem.log 2>@1
  set file [open $stem.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] != [llength $nets]} {
    utl::error FLW 969 "route_midpoints.py answered [llength $lines] of [llength $nets] nets ($stem.txt)"
  }
  set repeated 0
  foreach line $lines {
    set fields [split $line " "]
    set name [lindex $fields 0]
    if {[lindex $fields 1] eq "none"} {
      note "round $round: $name has the strongest driver of its kind and no repeater point ([lrange $fields 2 end]), left"
      continue
    }
    lassign [lrange $fields 1 4] x y total point
    set pins {}
    foreach pin [lrange $fields 5 end] {
      lappend pins {*}[get_pins $pin]
    }
    if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location [list $x $y] \
                  -buffer_name repeat_${round}_$repeated} message]} {
      note "round $round: $name: no repeater inserted ($message), left"
      continue
    }
    note "round $round: $name: repeater at $x $y, $point um along its $total um route"
    incr repeated
  }
  return $repeated
}

