# Pin and scan tables of the routed database

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One CSV line, with a field that holds a comma or a quote in quotes
proc csv_row {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ","]
}

# Clocks and budgets of the functional constraints
# The standalone SDC is read by an interpreter of its own that only records the
# clocks and port delays.
set budgets [dict create]
set clocks [dict create]
proc record_clock {args} {
  global clocks
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  foreach port [lindex $args end] {
    dict set clocks $port $name
  }
}
proc record_delay {args} {
  global budgets
  set sides {min max}
  set clock ""
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock -
      -reference_pin {
        incr i
        if {$word eq "-clock"} {
          set clock [lindex $args $i]
        }
      }
      -min -
      -max {
        set sides [string range $word 1 end]
      }
      default {
        if {[string is double -strict $word]} {
          set delay $word
        }
      }
    }
  }
  foreach pattern [lindex $args end] {
    foreach name [port_names $pattern] {
      dict set budgets $name clock $clock
      foreach side $sides {
        dict set budgets $name $side [format %.3f $delay]
      }
    }
  }
}

# A port, or every bit of a bus written as bus[*]
proc port_names {pattern} {
  if {![regexp {^(.*)\[\*\]$} $pattern -> bus]} {
    return [list $pattern]
  }
  return [lmap bterm [$::block getBTerms] {
    expr {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> base] && $base eq $bus ? [$bterm getName] : [continue]}
  }]
}

set reader [interp create]
$reader eval {
  proc unknown {args} {}
  proc get_ports {names} { return $names }
  proc get_clocks {names} { return $names }
  proc get_pins {names} { return $names }
}
$reader alias create_clock record_clock
$reader alias set_input_delay record_delay
$reader alias set_output_delay record_delay
set file [open $::env(SDC)]
$reader eval [read $file]
close $file
interp delete $reader

# Pin table: one row a port, by edge and then along it
set die [$block getDieArea]
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]] {[$box getTechLayer] getName}]]
    lappend supplies [list $name $direction [string tolower [$bterm getSigType]] "" "" "" [join $layers " "] "" "" ""]
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    utl::error FLW 980 "port $name is not on an edge of the die"
  }
  set use signal
  set clock ""
  set max ""
  set min ""
  if {[dict exists $clocks $name]} {
    set use clock
    set clock [dict get $clocks $name]
  } elseif {[dict exists $budgets $name]} {
    set clock [dict get $budgets $name clock]
    set max [dict get $budgets $name max]
    set min [dict get $budgets $name min]
  } else {
    utl::error FLW 981 "port $name has no clock and no budget in $::env(SDC)"
  }
  lappend rows [list [lsearch {west north east south} $edge] $along \
    [list $name $direction $use $edge [format %.3f $x] [format %.3f $y] $layer $clock $max $min]]
}
set file [open $::env(PINS) w]
puts $file [csv_row {port direction use edge x_um y_um layer clock budget_max_ns budget_min_ns}]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $file [csv_row [lindex $row 2]]
}
foreach row $supplies {
  puts $file [csv_row $row]
}
close $file
utl::info FLW 982 "$::env(PINS): [llength $rows] signal ports, [llength $supplies] supplies"

# Scan chains as stitched, each flop checked in the database
set chains {}
set file [open $::env(CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
    lappend chains [dict create chain $chain clock $clock scan_in $scan_in scan_out $scan_out length $length flops {}]
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      utl::error FLW 983 "[string trim $line] in $::env(CHAINS) is no scan flop of the database"
    }
    set current [lindex $chains end]
    dict lappend current flops $inst
    lset chains end $current
  }
}
close $file

set summary [open $::env(SCAN_CHAINS) w]
set order [open $::env(SCAN_ORDER) w]
puts $summary [csv_row {chain clock scan_in scan_out length}]
puts $order [csv_row {chain position flop cell}]
foreach chain $chains {
  set flops [dict get $chain flops]
  if {[llength $flops] != [dict get $chain length]} {
    utl::error FLW 984 "chain [dict get $chain chain] lists [llength $flops] flops for a length of [dict get $chain length]"
  }
  puts $summary [csv_row [list [dict get $chain chain] [dict get $chain clock] [dict get $chain scan_in] \
    [dict get $chain scan_out] [dict get $chain length]]]
  set position 0
  foreach inst $flops {
    puts $order [csv_row [list [dict get $chain chain] $position [string map {\\ ""} [$inst getName]] \
      [[$inst getMaster] getName]]]
    incr position
  }
}
close $summary
close $order
utl::info FLW 985 "$::env(SCAN_CHAINS): [llength $chains] chains"
