# Checks on the globally placed database, one mode a session
# Usage: openroad -exit ci_checks.tcl, with ODB, MODE, PROJECT_DIR, KIT_DIR and FLOW_HOME in the
# environment, and SDC to check another constraint file

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Slow corner only
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_lib
foreach lib [glob $::env(KIT_DIR)/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints: every name matches and check_setup is clean
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc $::env(PROJECT_DIR)/constraints/rmf_$::env(MODE).sdc
}
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} sdc_message]
set sdc_output [sta::redirect_string_end]
puts $sdc_output
if {$sdc_error} {
  fail "$sdc stops: $sdc_message"
}
foreach line [split $sdc_output "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line]} {
    fail "$sdc: $line"
  }
}
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_output [sta::redirect_string_end]
puts $setup_output
foreach line [split $setup_output "\n"] {
  if {[string match {Warning: *} $line] || [string match {*WARNING*} $line]} {
    fail "check_setup in $::env(MODE): [string trim $line]"
  }
}
report_worst_slack -max -digits 3

# Macros: fixed, inside the core, on the manufacturing grid, apart, one orientation a row
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  set expected [expr {[$box yMin] > $core_middle ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], its row is $expected"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each grid connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins on no supply net"
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

# Names: a Verilog netlist cannot hold a cell and a net of one name
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  fail "[llength $clashes] cells named like a net, such as [lrange $clashes 0 2]"
}

if {[llength $failures]} {
  puts "ci-flow $::env(MODE): [llength $failures] failures"
  exit 1
}
puts "ci-flow $::env(MODE): all checks passed"
