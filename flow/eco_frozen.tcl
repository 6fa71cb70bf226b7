# Macros and power grid of the clip guard revision against the base it started from
# Sign-off's [frozen] table holds ports, pins, outline and the clock tree, but it has no
# item for the macros or the grid alone: its placement item holds every start cell, and
# the ECO moves some. This script compares the two databases for those two items.

proc load {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL read: $path: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}

set start [load $::env(START)]
set final [load $::env(FINAL)]
set failures 0

proc result {name passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  if {!$passed} {
    incr failures
  }
}

# Macros
proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}

set start_macros [macros $start]
set final_macros [macros $final]
set changed {}
dict for {name entry} $start_macros {
  if {![dict exists $final_macros $name] || [dict get $final_macros $name] ne $entry} {
    lappend changed $name
  }
}
dict for {name entry} $final_macros {
  if {![dict exists $start_macros $name]} {
    lappend changed $name
  }
}
result macros [expr {[dict size $start_macros] > 0 && ![llength $changed]}] \
  "[dict size $start_macros] macros in the start, [llength $changed] added, removed or changed in master, place, orientation or status[expr {[llength $changed] ? " (first [lindex $changed 0])" : ""}]"

# Power grid: every special wire and via of each supply net
proc grid {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getBlockVia] ne "NULL" ? [[$wire getBlockVia] getName] : [[$wire getTechVia] getName]}]
          lappend shapes [list via $via [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        } else {
          lappend shapes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
        }
      }
    }
    dict set found [$net getName] [lsort $shapes]
  }
  return $found
}

set start_grid [grid $start]
set final_grid [grid $final]
set shapes 0
set differ {}
dict for {name shapes_start} $start_grid {
  incr shapes [llength $shapes_start]
  if {![dict exists $final_grid $name] || [dict get $final_grid $name] ne $shapes_start} {
    lappend differ $name
  }
}
dict for {name shapes_final} $final_grid {
  if {![dict exists $start_grid $name]} {
    lappend differ $name
  }
}
result grid [expr {$shapes > 0 && ![llength $differ]}] \
  "[dict size $start_grid] supply nets with $shapes special wires and vias in the start, [llength $differ] nets differ[expr {[llength $differ] ? " ([join $differ {, }])" : ""}]"

if {$failures} {
  puts "eco_frozen: $failures of 2 items failed"
  exit 1
}
puts "eco_frozen: all items passed"
