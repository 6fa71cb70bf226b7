# Buffer tree for scan_en
# scan_en is held by case analysis in the functional constraints, so repair never buffers
# its 6,000 loads. Left whole, the net's parasitics are estimated again after every change
# to a flop, which made most of the time of timing-driven placement. The tree is built
# before global placement from the loads in name order, kept out of the placer's buffer
# removal, and built again on the placed loads afterwards. Loads go 40 to a buf_8, those
# 10 to a buf_16, and one buf_16 at the port drives the rest. The tree is made in the
# database directly, since the resizer's insert_buffer estimates the whole port net
# again for every group.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]

# Buffers are named scan_enable_buffer_LEVEL_INDEX and drive nets scan_enable_LEVEL_INDEX.
# A Verilog netlist cannot hold a cell and a net of one name, so the two never match.
set buffer_pattern scan_enable_buffer_*

# An earlier tree goes first, its loads back on the port
set old_buffers {}
foreach inst [$block getInsts] {
  if {[string match $buffer_pattern [$inst getName]]} {
    lappend old_buffers $inst
  }
}
set leaves {}
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  [[$inst findITerm X] getNet] setDoNotTouch 0
}
foreach inst $old_buffers {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match $buffer_pattern [[$iterm getInst] getName]]} {
      lappend leaves $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $leaves {
  $iterm connect $port_net
}

set placed 1
foreach iterm [$port_net getITerms] {
  if {![[$iterm getInst] isPlaced]} {
    set placed 0
  }
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# Placed loads in stripes of eight rows, west to east and back; others by name
proc load_order {iterms placed} {
  set keyed {}
  foreach iterm $iterms {
    if {$placed} {
      lassign [[$iterm getInst] getLocation] x y
      set stripe [expr {int($y / 21760)}]
      lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $iterm]
    } else {
      lappend keyed [list 0 [[$iterm getInst] getName] $iterm]
    }
  }
  set result {}
  set option [expr {$placed ? "-integer" : "-dictionary"}]
  foreach item [lsort -integer -index 0 [lsort $option -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

set level 0
foreach {group_size cell} {40 sky130_fd_sc_hd__buf_8 10 sky130_fd_sc_hd__buf_16 1000 sky130_fd_sc_hd__buf_16} {
  incr level
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set loads [load_order $loads $placed]
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $loads [expr {$index * [llength $loads] / $groups}] \
      [expr {($index + 1) * [llength $loads] / $groups - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $port_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    if {$placed} {
      if {$level == 3} {
        lassign [[$block findBTerm scan_en] getFirstPinLocation] found x y
        $buffer setLocation $x [expr {$y + round(20.0 * $dbu)}]
      } else {
        $buffer setLocation {*}[centre $group]
      }
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 941 "scan_en level $level: $groups $cell for [llength $loads] loads"
}

# The placer's buffer removal and repair leave the tree, cells and nets, alone until it is rebuilt
foreach inst [$block getInsts] {
  if {[string match $buffer_pattern [$inst getName]]} {
    $inst setDoNotTouch [expr {!$placed}]
    [[$inst findITerm X] getNet] setDoNotTouch [expr {!$placed}]
  }
}
