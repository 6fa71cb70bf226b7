# Latency balance across the clock gates
# The tree builder clocks the registers behind the large gates (resampler, gather) up to
# 2 ns earlier than those behind the small configuration gates. Each gate, and each branch
# of the port net that feeds ungated registers, is measured by the mean slow-corner arrival
# at its registers. Those that arrive early get clock buffers in front of the gate's clock
# pin, or of the branch, until they come within 0.1 ns of the 90th percentile of all
# register arrivals in their clock.

set block [ord::get_db_block]
set balance_cell sky130_fd_sc_hd__clkbuf_2
set balance_tolerance 0.1
set balance_limit 16

proc is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

# Register clock pins under a net, through clock buffers only
proc register_clocks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] && [$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Groups by clock port: gates behind it, and branches of the port net with ungated registers
set inserted 0
foreach port {clk_core clk_reg} {
  set port_net [[$block findBTerm $port] getNet]
  set groups {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
      set sinks [register_clocks [[[$iterm getInst] findITerm X] getNet]]
      if {[llength $sinks]} {
        lappend groups [list "[[$iterm getInst] getName]/A" $sinks]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set source [$clock_pin getNet]
    # The gate's own clock comes from this port when its tree reaches back to the port net
    set root $source
    for {set depth 0} {$depth < 64 && $root ne $port_net} {incr depth} {
      set driver ""
      foreach candidate [$root getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![is_clock_buffer $driver]} {
        break
      }
      set root [[$driver findITerm A] getNet]
    }
    if {$root ne $port_net} {
      continue
    }
    set sinks [register_clocks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      lappend groups [list "[$inst getName]/CLK" $sinks]
    }
  }

  set arrivals {}
  foreach group $groups {
    foreach pin [lindex $group 1] {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
  utl::info FLW 985 "$port: [llength $groups] groups, register arrivals [format %.3f [lindex $arrivals 0]]\
    to [format %.3f [lindex $arrivals end]] ns, target [format %.3f $target] ns"

  foreach group $groups {
    lassign $group key_pin sinks
    set before [mean_arrival $sinks]
    set count 0
    while {[mean_arrival $sinks] < $target - $balance_tolerance && $count < $balance_limit} {
      lassign [split $key_pin /] key_inst key_term
      set location [[$block findInst $key_inst] getLocation]
      insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $key_pin] \
        -location [lmap v $location {expr {$v / 1000.0}}] \
        -buffer_name clock_delay_buffer_$inserted -net_name clock_delay_$inserted
      # The new buffer drives the old key pin; its input is the next key pin
      foreach iterm [[[[$block findInst $key_inst] findITerm $key_term] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set key_pin "[[$iterm getInst] getName]/A"
        }
      }
      incr inserted
      incr count
    }
    if {$count} {
      utl::info FLW 986 "[lindex $group 0]: $count buffers, mean arrival [format %.3f $before] to\
        [format %.3f [mean_arrival $sinks]] ns over [llength $sinks] registers"
    }
  }
}
estimate_parasitics -placement
utl::info FLW 987 "$inserted clock buffers inserted for balance"
