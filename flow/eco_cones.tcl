# Logic cones of the resynthesized netlist into the routed database

interp recursionlimit {} 1000000

set eco_width 4096
set eco_mask [expr {(1 << $eco_width) - 1}]
set eco_prime 2305843009213693951
set eco_buffers {buf bufbuf clkbuf dlygate4sd1 dlygate4sd2 dlygate4sd3 dlymetal6s2s dlymetal6s4s
  dlymetal6s6s clkdlybuf4s15 clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50}
set eco_inverters {inv clkinv clkinvlp bufinv}

proc cell_class {master} {
  regsub {^sky130_fd_sc_hd__} [$master getName] {} class
  regsub {_[0-9]+$} $class {} class
  return $class
}

proc cell_kind {inst} {
  global eco_buffers eco_inverters
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return physical
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return clock_gate
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return register
    }
  }
  set class [cell_class $master]
  if {$class in $eco_buffers} {
    return buffer
  }
  if {$class in $eco_inverters} {
    return inverter
  }
  if {$class eq "conb"} {
    return tie
  }
  return gate
}

proc numbered {name} {
  return [regexp {^_[0-9]+_$} $name]
}

proc negate {name} {
  switch -- $name {
    "" { return "" }
    0 { return 1 }
    1 { return 0 }
  }
  if {[string index $name 0] eq "~"} {
    return [string range $name 1 end]
  }
  return "~$name"
}

# Input pins that may trade places without changing the function
proc pin_group {class pin} {
  if {[regexp {^(and|nand|or|nor|xor|xnor|maj)[0-9]} $class]} {
    return [expr {[string match *_N $pin] ? "N" : "P"}]
  }
  if {[regexp {^[ao][0-9]} $class]} {
    return "[string index $pin 0][expr {[string match *_N $pin] ? "N" : ""}]"
  }
  if {$class in {ha fa}} {
    return P
  }
  return $pin
}

# Driver table of one netlist in the global arrays SIDE_driver and SIDE_inputs
proc read_drivers {side block} {
  upvar #0 ${side}_driver driver ${side}_inputs inputs ${side}_registers registers
  array unset driver
  array unset inputs
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      set driver([[$bterm getNet] getName]) [list constant "P:[$bterm getName]"]
    }
  }
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "physical"} {
      continue
    }
    set name [$inst getName]
    if {$kind eq "register"} {
      lappend registers $inst
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    set inputs($name) $pins
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net_name [$net getName]
      switch $kind {
        macro { set driver($net_name) [list constant "M:$name:$pin"] }
        clock_gate { set driver($net_name) [list constant "G:$name"] }
        tie { set driver($net_name) [list constant [expr {$pin eq "HI" ? 1 : 0}]] }
        default { set driver($net_name) [list $kind $name $pin [$inst getMaster]] }
      }
    }
  }
}

# Register of the database that a reference register stands for
proc paired_register {side name} {
  global register_pair
  if {$side eq "base"} {
    return $name
  }
  if {[info exists register_pair($name)]} {
    return $register_pair($name)
  }
  return "new:$name"
}

# Structural key of a net, from its driver through buffers and inverters: a port, a
# register, a macro pin, a constant, or a gate's cell class with its inputs' keys. A
# reference net whose key occurs in the database is the same logic. An empty key marks
# logic that the database lacks.
proc net_key {side net_name} {
  upvar #0 ${side}_key key ${side}_driver driver ${side}_inputs inputs gate_keys gate_keys
  if {[info exists key($net_name)]} {
    return $key($net_name)
  }
  if {![info exists driver($net_name)]} {
    set key($net_name) [expr {$side eq "base" ? "Z:$net_name" : ""}]
    return $key($net_name)
  }
  # A combinational loop ends here
  set key($net_name) ""
  lassign $driver($net_name) source inst pin master
  set result ""
  switch $source {
    constant {
      set result $inst
    }
    register {
      set register [paired_register $side $inst]
      if {![string match new:* $register]} {
        set result [expr {$pin eq "Q_N" ? "~R:$register" : "R:$register"}]
      }
    }
    buffer {
      set result [net_key $side [lindex $inputs($inst) 1]]
    }
    inverter {
      set result [negate [net_key $side [lindex $inputs($inst) 1]]]
    }
    gate {
      set class [cell_class $master]
      set groups [dict create]
      set complete 1
      foreach {input input_net} $inputs($inst) {
        set input_key [net_key $side $input_net]
        if {$input_key eq ""} {
          set complete 0
          break
        }
        dict lappend groups [pin_group $class $input] $input_key
      }
      if {$complete} {
        set gate_key "$class:$pin"
        foreach group [lsort [dict keys $groups]] {
          append gate_key " $group=[join [lsort [dict get $groups $group]] ,]"
        }
        if {[info exists gate_keys($gate_key)]} {
          set result $gate_keys($gate_key)
        } elseif {$side eq "base"} {
          set gate_keys($gate_key) "N:$net_name"
          set result "N:$net_name"
        }
      }
    }
  }
  set key($net_name) $result
  return $result
}

# Synthesis of the patched RTL maps much of the unchanged logic differently, so nets are
# also compared by simulation: 4096 patterns, with registers, ports and macro outputs as
# inputs. The patterns come in stretches of 512 whose one-density runs from 1/128 to
# 31/32, so that wide decodes and compares fire too. A match by simulation alone is a
# candidate that ABC has to prove.
proc source_value {name} {
  global source_values eco_mask
  if {$name in {0 1}} {
    return [expr {$name ? $eco_mask : 0}]
  }
  if {![info exists source_values($name)]} {
    set value 0
    foreach {mode count} {or 0 and 1 or 1 and 2 or 2 and 4 or 4 and 6} {
      set stretch [random_word 512]
      for {set i 0} {$i < $count} {incr i} {
        if {$mode eq "and"} {
          set stretch [expr {$stretch & [random_word 512]}]
        } else {
          set stretch [expr {$stretch | [random_word 512]}]
        }
      }
      set value [expr {($value << 512) | $stretch}]
    }
    set source_values($name) $value
  }
  return $source_values($name)
}

proc random_word {bits} {
  set word 0
  for {set i 0} {$i < $bits} {incr i 16} {
    set word [expr {($word << 16) | int(rand() * 65536)}]
  }
  return $word
}

proc source_support {name} {
  global source_bits
  if {$name in {0 1}} {
    return 0
  }
  if {![info exists source_bits($name)]} {
    set source_bits($name) [expr {1 << [array size source_bits]}]
  }
  return $source_bits($name)
}

# Liberty function of an output pin as a Tcl procedure on pattern words
proc cell_function {master pin} {
  global eco_mask
  set name "eco_function_[$master getName]_$pin"
  if {[info procs $name] eq ""} {
    set port [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
    if {$port eq ""} {
      utl::error FLW 1001 "no Liberty function for [$master getName] $pin"
    }
    set function [sta::LibertyPort_function $port]
    set arguments {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend arguments [$mterm getName]
      }
    }
    set body [string map {* & + | ! ~} $function]
    foreach argument $arguments {
      regsub -all "\\m$argument\\M" $body "\$$argument" body
    }
    if {$function in {0 1}} {
      set body [expr {$function ? $eco_mask : 0}]
    }
    proc $name $arguments "expr {($body) & $eco_mask}"
  }
  return $name
}

# Simulated value and support of a net
proc simulate {side net_name} {
  upvar #0 ${side}_value value ${side}_support support ${side}_driver driver ${side}_inputs inputs
  if {[info exists value($net_name)]} {
    return $value($net_name)
  }
  set value($net_name) 0
  set support($net_name) 0
  if {![info exists driver($net_name)]} {
    set source "Z:$side:$net_name"
    set value($net_name) [source_value $source]
    set support($net_name) [source_support $source]
    return $value($net_name)
  }
  lassign $driver($net_name) kind inst pin master
  switch $kind {
    constant {
      set value($net_name) [source_value $inst]
      set support($net_name) [source_support $inst]
    }
    register {
      set source "R:[paired_register $side $inst]"
      set value($net_name) [source_value $source]
      if {$pin eq "Q_N"} {
        set value($net_name) [expr {$value($net_name) ^ $::eco_mask}]
      }
      set support($net_name) [source_support $source]
    }
    default {
      set function [cell_function $master $pin]
      set arguments {}
      set reads 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {![dict exists $inputs($inst) [$mterm getName]]} {
          lappend arguments 0
          continue
        }
        set input_net [dict get $inputs($inst) [$mterm getName]]
        lappend arguments [simulate $side $input_net]
        set reads [expr {$reads | $support($input_net)}]
      }
      set value($net_name) [$function {*}$arguments]
      set support($net_name) $reads
    }
  }
  return $value($net_name)
}

# Register pins that carry data, and every input of a macro or a clock gate
proc compared_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {CLK SCD SCE}} {
      lappend pins $pin
    }
  }
  return [lsort $pins]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Next state of a register, and the clock that it runs on
proc register_state {side inst} {
  upvar #0 ${side}_support support
  set state {}
  foreach pin [compared_pins $inst] {
    set net_name [pin_net $inst $pin]
    lappend state $pin [simulate $side $net_name] $support($net_name)
  }
  lappend state CLK [net_key $side [pin_net $inst CLK]]
  return $state
}

# Cell family without the scan prefix and drive, and the clock
proc register_group {side inst} {
  regsub {^s(e?df)} [cell_class [$inst getMaster]] {\1} family
  return [list $family [net_key $side [pin_net $inst CLK]]]
}

proc permutations {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest [expr {$count - 1}]] {
      lappend result [linsert $tail 0 $item]
    }
  }
  return $result
}

proc forget_reference {} {
  global reference_key reference_value reference_support
  array unset reference_key
  array unset reference_value
  array unset reference_support
}

# Matching of the two netlists
# Registers match by name, except those that synthesis numbers. Those are paired within
# small groups of one clock and cell, in the order in which all next states agree.
proc match_netlists {reference_block} {
  global base_registers reference_registers register_pair gate_keys base_value base_support
  global base_by_value base_nets_of
  set block [ord::get_db_block]
  foreach table {register_pair gate_keys base_key base_value base_support base_by_value base_nets_of} {
    array unset $table
  }
  forget_reference
  expr {srand(1)}
  read_drivers base $block
  read_drivers reference $reference_block

  # Keys and values of every database net outside the clock trees
  foreach net [$block getNets] {
    set name [$net getName]
    set key [net_key base $name]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match G:* $key]} {
      continue
    }
    lappend base_nets_of($key) $name
    set hash [expr {[simulate base $name] % $::eco_prime}]
    lappend base_by_value($hash) $name
  }

  # Registers
  set numbered_base {}
  foreach inst $base_registers {
    if {[numbered [$inst getName]]} {
      lappend numbered_base $inst
    }
  }
  set groups [dict create]
  foreach inst $reference_registers {
    set name [$inst getName]
    if {[numbered $name]} {
      dict lappend groups [register_group reference $inst] $inst
    } elseif {[$block findInst $name] ne "NULL" && [cell_kind [$block findInst $name]] eq "register"} {
      set register_pair($name) $name
    }
  }
  set paired [dict create]
  dict for {group members} $groups {
    set candidates {}
    foreach candidate $numbered_base {
      if {![dict exists $paired $candidate] && [register_group base $candidate] eq $group} {
        lappend candidates $candidate
      }
    }
    if {[llength $members] > 4 || [llength $candidates] > 4} {
      continue
    }
    foreach order [permutations $candidates [llength $members]] {
      foreach inst $members candidate $order {
        set register_pair([$inst getName]) [$candidate getName]
      }
      forget_reference
      set agreed 1
      foreach inst $members candidate $order {
        if {[register_state reference $inst] ne [register_state base $candidate]} {
          set agreed 0
        }
      }
      if {$agreed} {
        foreach candidate $order {
          dict set paired $candidate 1
        }
        break
      }
      foreach inst $members {
        unset register_pair([$inst getName])
      }
    }
  }
  forget_reference
}

# Database key of a reference net: by structure, else by simulation with the same
# inputs. A leading ~ asks for the complement.
proc matched_key {net_name} {
  global base_by_value base_support reference_support eco_mask
  set key [net_key reference $net_name]
  if {$key ne ""} {
    return $key
  }
  set value [simulate reference $net_name]
  if {$value == 0 || $value == $eco_mask} {
    return ""
  }
  set reads $reference_support($net_name)
  foreach {target polarity} [list $value "" [expr {$value ^ $eco_mask}] "~"] {
    set hash [expr {$target % $::eco_prime}]
    if {![info exists base_by_value($hash)]} {
      continue
    }
    foreach candidate $base_by_value($hash) {
      if {[simulate base $candidate] == $target && $base_support($candidate) == $reads} {
        set key [net_key base $candidate]
        return [expr {$polarity eq "" ? $key : [negate $key]}]
      }
    }
  }
  return ""
}

# Compared pins of the two netlists: register data pins, macro and clock gate inputs
# and output ports, as {label reference_net base_net}. The scan outputs are the flow's.
proc endpoint_pairs {reference_block} {
  global register_pair
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$reference_block getInsts] {
    set kind [cell_kind $inst]
    if {$kind ni {register macro clock_gate}} {
      continue
    }
    set name [$inst getName]
    if {$kind eq "register"} {
      if {![info exists register_pair($name)]} {
        continue
      }
      set base_inst [$block findInst $register_pair($name)]
    } else {
      set base_inst [$block findInst $name]
      if {$base_inst eq "NULL"} {
        utl::error FLW 1005 "the database has no $kind $name"
      }
    }
    foreach pin [compared_pins $inst] {
      lappend pairs [list "[$base_inst getName]/$pin" [pin_net $inst $pin] [pin_net $base_inst $pin]]
    }
  }
  foreach bterm [$reference_block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      set base_bterm [$block findBTerm [$bterm getName]]
      lappend pairs [list [$bterm getName] [[$bterm getNet] getName] [[$base_bterm getNet] getName]]
    }
  }
  return $pairs
}

# A pin differs by structure and then by simulated value or inputs read. Pins that
# only the structure tells apart are left to the proof.
proc pin_differs {reference_net base_net} {
  global base_support reference_support
  if {[net_key reference $reference_net] eq [net_key base $base_net]} {
    return 0
  }
  return [expr {[simulate reference $reference_net] != [simulate base $base_net]
    || $reference_support($reference_net) != $base_support($base_net)}]
}

# Cells and nets of the patch
proc new_cell {master} {
  global eco_added
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_cell_[expr {[llength $eco_added] + 1}]"]
  lappend eco_added $inst
  return $inst
}

proc new_net {{name ""}} {
  global eco_net_count
  set block [ord::get_db_block]
  if {$name eq "" || [$block findNet $name] ne "NULL"} {
    set name "eco_net_[incr eco_net_count]"
  }
  return [odb::dbNet_create $block $name]
}

# Database net that carries a key, with an inverter or a tie cell where it has none
proc net_for_key {key} {
  global base_nets_of eco_made
  set block [ord::get_db_block]
  if {[info exists base_nets_of($key)]} {
    return [$block findNet [lindex $base_nets_of($key) 0]]
  }
  if {[info exists eco_made($key)]} {
    return $eco_made($key)
  }
  if {$key in {0 1}} {
    set tie [new_cell [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]]
    set net [new_net]
    [$tie findITerm [expr {$key ? "HI" : "LO"}]] connect $net
  } else {
    set complement [negate $key]
    if {![info exists base_nets_of($complement)]} {
      utl::error FLW 1002 "no database net carries $key or its complement"
    }
    set inverter [new_cell [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]]
    set net [new_net]
    [$inverter findITerm A] connect [$block findNet [lindex $base_nets_of($complement) 0]]
    [$inverter findITerm Y] connect $net
  }
  set eco_made($key) $net
  return $net
}

# Plan for a reference net: a match in the database, a buffer to look through, a new
# flop, or a gate to copy. Matches found only by simulation are listed for the proof.
proc plan_cone {net_name} {
  global eco_plan eco_candidates eco_forbidden reference_driver reference_inputs
  if {[info exists eco_plan($net_name)]} {
    return
  }
  set key ""
  if {![info exists eco_forbidden($net_name)]} {
    set key [matched_key $net_name]
  }
  if {$key ne ""} {
    set eco_plan($net_name) [list match $key]
    if {[net_key reference $net_name] eq ""} {
      lappend eco_candidates $net_name
    }
    return
  }
  if {![info exists reference_driver($net_name)]} {
    utl::error FLW 1003 "reference net $net_name has no driver"
  }
  lassign $reference_driver($net_name) kind inst_name pin master
  switch $kind {
    buffer {
      set eco_plan($net_name) [list through [lindex $reference_inputs($inst_name) 1]]
      plan_cone [lindex $reference_inputs($inst_name) 1]
    }
    register {
      set eco_plan($net_name) [list flop $inst_name $pin]
    }
    inverter -
    gate {
      set eco_plan($net_name) [list copy $inst_name $pin $master]
      foreach {input input_net} $reference_inputs($inst_name) {
        plan_cone $input_net
      }
    }
    default {
      utl::error FLW 1004 "reference net $net_name comes from $kind $inst_name, which the database lacks"
    }
  }
}

# Database net and polarity for a key, for the proof
proc base_net_of {key} {
  global base_nets_of
  if {[info exists base_nets_of($key)]} {
    return [list [lindex $base_nets_of($key) 0] ""]
  }
  return [list [lindex $base_nets_of([negate $key]) 0] "~"]
}

# Database net for a reference net, following the plan
proc copy_cone {net_name} {
  global eco_plan eco_copied eco_flops reference_inputs
  if {[info exists eco_copied($net_name)]} {
    return $eco_copied($net_name)
  }
  set step $eco_plan($net_name)
  switch [lindex $step 0] {
    match {
      set net [net_for_key [lindex $step 1]]
    }
    through {
      set net [copy_cone [lindex $step 1]]
    }
    flop {
      lassign $step kind inst_name pin
      set net [[$eco_flops($inst_name) findITerm $pin] getNet]
    }
    copy {
      lassign $step kind inst_name pin master
      set inst [new_cell [[ord::get_db] findMaster [$master getName]]]
      set net [new_net]
      [$inst findITerm $pin] connect $net
      set eco_copied($net_name) $net
      foreach {input input_net} $reference_inputs($inst_name) {
        [$inst findITerm $input] connect [copy_cone $input_net]
      }
    }
  }
  set eco_copied($net_name) $net
  return $net
}

# One-gate patches
# Where the new function of a changed pin is its old one with a term more or less (the
# STATUS and ID read bits, the short-range select), the pin keeps its old net behind one
# gate (or, and, xor) whose other input is a net of the database or a copied reference net.
# Copying the reference's whole read multiplexer instead put its new gates midway between
# register groups a millimetre apart (run 24: 14 nets of 600 to 1,250 um over the slew
# limit). The candidates are found by simulation, and the proof of the patched database
# at the end of the ECO covers them.
proc cone_nets {side net_name limit} {
  upvar #0 ${side}_driver driver ${side}_inputs inputs
  set found [dict create]
  set stack [list $net_name]
  while {[llength $stack] && [dict size $found] < $limit} {
    set stack [lassign $stack name]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    if {![info exists driver($name)]} {
      continue
    }
    lassign $driver($name) kind inst
    if {$kind in {buffer inverter gate}} {
      foreach {pin input} $inputs($inst) {
        lappend stack $input
      }
    }
  }
  return [dict keys $found]
}

# Cells that copying a reference net would add, besides those that the new registers'
# own cones copy anyway (eco_paid)
proc cone_cost {net_name} {
  global reference_driver reference_inputs eco_forbidden eco_paid
  set seen [dict create]
  set stack [list $net_name]
  set cost 0
  while {[llength $stack]} {
    set stack [lassign $stack name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[info exists eco_paid($name)]
        || (![info exists eco_forbidden($name)] && [matched_key $name] ne "")} {
      continue
    }
    if {![info exists reference_driver($name)]} {
      continue
    }
    lassign $reference_driver($name) kind inst
    if {$kind in {inverter gate}} {
      incr cost
    }
    if {$kind in {buffer inverter gate}} {
      foreach {pin input} $reference_inputs($inst) {
        lappend stack $input
      }
    }
  }
  return $cost
}

# Reference nets that the plan copies for the new registers' inputs
proc copies_for_registers {} {
  global new_registers eco_plan reference_inputs
  set found [dict create]
  set stack {}
  foreach inst $new_registers {
    foreach pin [compared_pins $inst] {
      lappend stack [pin_net $inst $pin]
    }
  }
  while {[llength $stack]} {
    set stack [lassign $stack name]
    if {[dict exists $found $name] || ![info exists eco_plan($name)]} {
      continue
    }
    set step $eco_plan($name)
    switch [lindex $step 0] {
      through {
        lappend stack [lindex $step 1]
      }
      copy {
        dict set found $name 1
        foreach {input input_net} $reference_inputs([lindex $step 1]) {
          lappend stack $input_net
        }
      }
    }
  }
  return [dict keys $found]
}

# Patches {op polarity side net} for a changed pin that simulation allows, cheapest first,
# five at most; none where a copy of the whole reference cone costs no more, or where
# simulation cannot tell the old function from the new one. Candidates are {side net}.
proc choose_patches {reference_net base_net candidates} {
  global eco_mask reference_support base_support
  set target [simulate reference $reference_net]
  set old [simulate base $base_net]
  if {$target == $old} {
    return {}
  }
  set reads $reference_support($reference_net)
  set limit [cone_cost $reference_net]
  set found {}
  foreach candidate $candidates {
    lassign $candidate side net_name
    set value [simulate $side $net_name]
    if {$reads & ~($base_support($base_net) | [set ::${side}_support($net_name)])} {
      continue
    }
    foreach polarity {"" "~"} {
      set term [expr {$polarity eq "" ? $value : $value ^ $eco_mask}]
      foreach op {or and xor} {
        set result [switch $op {
          or { expr {$old | $term} }
          and { expr {$old & $term} }
          xor { expr {$old ^ $term} }
        }]
        if {$result != $target} {
          continue
        }
        set cost [expr {$side eq "base" ? 1 : [cone_cost $net_name] + 1}]
        if {$cost < $limit} {
          lappend found [list $cost $op $polarity $side $net_name]
        }
      }
    }
  }
  return [lmap item [lrange [lsort -integer -index 0 $found] 0 4] {lrange $item 1 end}]
}

# The patch gate on the old net and the other input, and its output net
proc patch_gate {op polarity old other} {
  switch -- "$op$polarity" {
    or { lassign {or2_1 A B X} master old_pin other_pin output }
    or~ { lassign {or2b_1 A B_N X} master old_pin other_pin output }
    and { lassign {and2_1 A B X} master old_pin other_pin output }
    and~ { lassign {and2b_1 B A_N X} master old_pin other_pin output }
    xor { lassign {xor2_1 A B X} master old_pin other_pin output }
    xor~ { lassign {xnor2_1 A B Y} master old_pin other_pin output }
  }
  set inst [new_cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]]
  set net [new_net]
  [$inst findITerm $old_pin] connect $old
  [$inst findITerm $other_pin] connect $other
  [$inst findITerm $output] connect $net
  return $net
}

# Scan flop for a reference flop: the kit's scan twin of the same drive
proc scan_master {master} {
  set name [$master getName]
  if {[regsub {^sky130_fd_sc_hd__edf} $name {sky130_fd_sc_hd__sedf} twin] == 0} {
    regsub {^sky130_fd_sc_hd__df} $name {sky130_fd_sc_hd__sdf} twin
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL"} {
    utl::error FLW 1006 "no scan flop for $name"
  }
  return $found
}

# Gates left without loads go, and then those that only fed them
proc sweep_net {net} {
  global eco_removed eco_touched
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[cell_kind $inst] eq "physical"} {
      lappend diodes $inst
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    if {[cell_kind $driver] ni {gate buffer inverter tie}} {
      return
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs $other
    }
  }
  foreach inst [concat $diodes [expr {$driver eq "" ? {} : $driver}]] {
    lappend eco_removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset eco_touched [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set eco_touched [$input getName] 1
    sweep_net $input
  }
}

# Proof with ABC: both netlists as combinational BLIF, cut at the registers, macros and
# ports, with one output for each compared pin. cec names the outputs of a failing
# pattern, which are taken out before the next round.
proc cover {master pin} {
  global eco_covers
  set name "[$master getName]:$pin"
  if {![info exists eco_covers($name)]} {
    set function [cell_function $master $pin]
    set arguments {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend arguments [$mterm getName]
      }
    }
    set rows {}
    set count [llength $arguments]
    for {set row 0} {$row < (1 << $count)} {incr row} {
      set values {}
      set text ""
      for {set bit [expr {$count - 1}]} {$bit >= 0} {incr bit -1} {
        lappend values [expr {($row >> $bit) & 1}]
        append text [expr {($row >> $bit) & 1}]
      }
      if {[$function {*}$values] & 1} {
        lappend rows "$text 1"
      }
    }
    set eco_covers($name) [list $arguments $rows]
  }
  return $eco_covers($name)
}

proc blif_source {name} {
  global blif_sources
  if {![info exists blif_sources($name)]} {
    set blif_sources($name) "s[array size blif_sources]"
  }
  return $blif_sources($name)
}

# Body of one netlist for the outputs {name net polarity}, with the inputs that it reads
proc blif_body {side outputs} {
  upvar #0 ${side}_driver driver ${side}_inputs inputs
  set nodes [dict create]
  set sources [dict create]
  set body {".names zero"}
  set gates {}
  set stack [lmap output $outputs {lindex $output 1}]
  while {[llength $stack]} {
    set stack [lassign $stack net_name]
    if {[dict exists $nodes $net_name]} {
      continue
    }
    set node "n[dict size $nodes]"
    dict set nodes $net_name $node
    if {![info exists driver($net_name)]} {
      set kind undriven
      set source "Z:$side:$net_name"
    } else {
      lassign $driver($net_name) kind inst pin master
      set source [expr {$kind eq "constant" ? $inst : "R:[paired_register $side $inst]"}]
    }
    if {$kind in {buffer inverter gate}} {
      lassign [cover $master $pin] arguments rows
      set fanin {}
      foreach argument $arguments {
        if {[dict exists $inputs($inst) $argument]} {
          lappend fanin [dict get $inputs($inst) $argument]
          lappend stack [dict get $inputs($inst) $argument]
        } else {
          lappend fanin ""
        }
      }
      lappend gates [list $node $fanin $rows]
    } elseif {$source eq "1"} {
      lappend body ".names $node" 1
    } elseif {$source eq "0"} {
      lappend body ".names $node"
    } else {
      set input [blif_source $source]
      dict set sources $input 1
      lappend body ".names $input $node" [expr {$kind eq "register" && $pin eq "Q_N" ? "0 1" : "1 1"}]
    }
  }
  foreach gate $gates {
    lassign $gate node fanin rows
    set names [lmap net_name $fanin {expr {$net_name eq "" ? "zero" : [dict get $nodes $net_name]}}]
    lappend body ".names $names $node" {*}$rows
  }
  foreach output $outputs {
    lassign $output name net_name polarity
    lappend body ".names [dict get $nodes $net_name] $name" [expr {$polarity eq "~" ? "0 1" : "1 1"}]
  }
  return [list [dict keys $sources] $body]
}

proc abc_program {} {
  set abc [auto_execok yosys-abc]
  if {$abc eq "" && [info exists ::env(YOSYS_EXE)]} {
    set abc [auto_execok [file join [file dirname $::env(YOSYS_EXE)] yosys-abc]]
  }
  if {$abc eq ""} {
    utl::error FLW 1009 "yosys-abc not found, so the proof cannot run"
  }
  return $abc
}

proc write_model {path model sources outputs body} {
  set file [open $path w]
  puts $file ".model $model"
  puts $file [join [blif_lines .inputs $sources] \n]
  puts $file [join [blif_lines .outputs $outputs] \n]
  puts $file [join $body \n]
  puts $file ".end"
  close $file
}

# Outputs of a failing pattern of two models, or none where they are equivalent
proc cec_failing {reference_path base_path} {
  set log [exec {*}[abc_program] -c "cec -T 1200 -C 100000 $reference_path $base_path" 2>@1]
  if {[regexp {Networks are equivalent} $log]} {
    return {}
  }
  if {![regexp {Verification failed for at least [0-9]+ outputs: *([^\n]*)} $log -> names] || ![llength $names]} {
    utl::error FLW 1007 "ABC gave no verdict: [string range $log end-400 end]"
  }
  return $names
}

# Outputs of the two netlists that differ, as their names; outputs are {name
# reference_net base_net polarity}
proc failing_outputs {folder outputs} {
  set failing {}
  for {set round 1} {$round <= 20} {incr round} {
    set kept [lmap output $outputs {expr {[lindex $output 0] in $failing ? [continue] : $output}}]
    if {![llength $kept]} {
      return $failing
    }
    lassign [blif_body reference [lmap output $kept {lrange $output 0 1}]] reference_sources reference_body
    lassign [blif_body base [lmap output $kept {list [lindex $output 0] [lindex $output 2] [lindex $output 3]}]] \
      base_sources base_body
    set sources [lsort -unique [concat $reference_sources $base_sources]]
    set names [lmap output $kept {lindex $output 0}]
    write_model $folder/eco_reference.blif reference $sources $names $reference_body
    write_model $folder/eco_base.blif base $sources $names $base_body
    set names [cec_failing $folder/eco_reference.blif $folder/eco_base.blif]
    if {![llength $names]} {
      return $failing
    }
    lappend failing {*}$names
  }
  utl::error FLW 1008 "ABC still finds failing outputs after 20 rounds"
}

# Proof of one-gate patches before any edit: the reference pin against the patch gate on
# the old net and the other net, for patches {label reference_net base_net op polarity side
# net}. Returns the labels of those that fail.
proc failing_patches {folder patches} {
  set covers {
    or {{1- 1} {-1 1}} or~ {{1- 1} {-0 1}} and {{11 1}} and~ {{10 1}}
    xor {{10 1} {01 1}} xor~ {{11 1} {00 1}}
  }
  set failing {}
  for {set round 1} {$round <= 10} {incr round} {
    set kept {}
    foreach patch $patches {
      if {[lindex $patch 0] ni $failing} {
        lappend kept $patch
      }
    }
    if {![llength $kept]} {
      return $failing
    }
    set names {}
    set reference_outputs {}
    set old_outputs {}
    set other_outputs [dict create base {} reference {}]
    set gates {}
    foreach patch $kept {
      lassign $patch label reference_net base_net op polarity side net_name
      set name "o[llength $names]"
      lappend names $name
      lappend reference_outputs [list $name $reference_net]
      lappend old_outputs [list x$name $base_net ""]
      dict lappend other_outputs $side [list y$name $net_name ""]
      lappend gates ".names x$name y$name $name" {*}[dict get $covers $op$polarity]
    }
    lassign [blif_body reference $reference_outputs] reference_sources reference_body
    lassign [blif_body base [concat $old_outputs [dict get $other_outputs base]]] base_sources base_body
    set copy_sources {}
    set copy_body {}
    if {[llength [dict get $other_outputs reference]]} {
      lassign [blif_body reference [lmap item [dict get $other_outputs reference] {lrange $item 0 1}]] \
        copy_sources copy_body
      set copy_body [lmap line $copy_body {regsub -all {\m(n[0-9]+|zero)\M} $line {c\1}}]
    }
    set sources [lsort -unique [concat $reference_sources $base_sources $copy_sources]]
    write_model $folder/patch_reference.blif reference $sources $names $reference_body
    write_model $folder/patch_base.blif base $sources $names [concat $base_body $copy_body $gates]
    set failed [cec_failing $folder/patch_reference.blif $folder/patch_base.blif]
    if {![llength $failed]} {
      return $failing
    }
    foreach name $failed {
      lappend failing [lindex [lindex $kept [string range $name 1 end]] 0]
    }
  }
  utl::error FLW 1008 "ABC still finds failing patches after 10 rounds"
}

# Difference patches
# The reference's read multiplexer takes other register groups together than the
# database's, so a copy of it puts new gates midway between register groups a millimetre
# apart (run 24: 14 nets of 600 to 1,250 um over the slew limit), where the new function
# of each read bit differs from the old one only at the ID and STATUS words. Such a pin
# gets old XOR g, with g = new XOR old collapsed and mapped by ABC from both netlists, on
# the database's own register outputs. For pairs {label reference_net base_net}, returns
# a dict of label to {output gates op polarity}: g's signal, the mapped gates that it
# needs, as {signal master {pin signal ...} output_pin}, and the gate that joins g to the
# old net (patch_gate).
# Signals that name a source are that source's net.
proc difference_patches {folder pairs} {
  set names {}
  set reference_outputs {}
  set base_outputs {}
  set gates {}
  foreach pair $pairs {
    lassign $pair label reference_net base_net
    set name "g[llength $names]"
    lappend names $name
    lappend reference_outputs [list r$name $reference_net]
    lappend base_outputs [list b$name $base_net ""]
    lappend gates ".names r$name b$name $name" "10 1" "01 1"
    lappend gates ".names r$name b$name u$name" "01 1" ".names r$name b$name w$name" "10 1"
  }
  lassign [blif_body reference $reference_outputs] reference_sources reference_body
  lassign [blif_body base $base_outputs] base_sources base_body
  set base_body [lmap line $base_body {regsub -all {\m(n[0-9]+|zero)\M} $line {b\1}}]
  set sources [lsort -unique [concat $reference_sources $base_sources]]
  write_model $folder/difference.blif difference $sources \
    [concat $names [lmap name $names {string cat u $name}] [lmap name $names {string cat w $name}]] \
    [concat $reference_body $base_body $gates]

  # Plain logic cells only
  set liberty [lindex [lsearch -all -inline $::env(LIB_FILES) *sky130_fd_sc_hd__*] 0]
  set excluded {}
  foreach cell [get_lib_cells */*] {
    set cell_name [$cell name]
    if {[lsearch -exact $::env(DONT_USE_CELLS) $cell_name] >= 0
        || [regexp {lpflow|probe|clk|dly|buf|diode|conb|tap|fill|decap|__fa|__ha|maj3|mux2i} $cell_name]} {
      lappend excluded $cell_name
    }
  }
  set excluded [concat {*}[lmap cell_name [lsort -unique $excluded] {list -X $cell_name}]]
  file delete $folder/difference_mapped.blif
  set script "read_lib -s $excluded $liberty; read_blif $folder/difference.blif;\
    strash; collapse; strash; dc2; map -a; write_blif $folder/difference_mapped.blif"
  if {[catch {exec timeout 600 {*}[abc_program] -c $script > $folder/difference.log 2>@1} message]
      || ![file exists $folder/difference_mapped.blif]} {
    note "difference patches: ABC stopped ($message), none made"
    return [dict create]
  }

  # Mapped gates by output signal, aliases and constants
  set driver_of [dict create]
  set alias [dict create]
  set constant [dict create]
  set file [open $folder/difference_mapped.blif]
  set lines [split [string map {"\\\n" ""} [read $file]] \n]
  close $file
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [string trim [lindex $lines $i]]
    if {[regexp {^\.gate _const([01])_ +z=(\S+)$} $line -> value signal]} {
      dict set constant $signal $value
    } elseif {[string match ".gate *" $line]} {
      set master [lindex $line 1]
      set connections {}
      foreach connection [lrange $line 2 end] {
        lassign [split $connection =] pin signal
        lappend connections $pin $signal
      }
      set output [lindex $connections end]
      dict set driver_of $output [list $master [lrange $connections 0 end-2] [lindex $connections end-1]]
    } elseif {[string match ".barbuf *" $line]} {
      dict set alias [lindex $line 2] [lindex $line 1]
    } elseif {[string match ".names *" $line]} {
      set signals [lrange $line 1 end]
      set row [string trim [lindex $lines [expr {$i + 1}]]]
      if {[llength $signals] == 2 && $row eq "1 1"} {
        dict set alias [lindex $signals 1] [lindex $signals 0]
      } else {
        dict set alias [lindex $signals end] "?"
      }
    }
  }
  set patches [dict create]
  foreach pair $pairs name $names {
    set output $name
    while {[dict exists $alias $output]} {
      set output [dict get $alias $output]
    }
    if {$output eq "?" || [dict exists $constant $output]} {
      continue
    }
    # A gate on the old net that ABC proves enough: OR where the old function implies the
    # new one (u, old and not new, is constant 0), AND with the complement where the new one
    # implies the old, else XOR. OR and AND are faster than XOR on the read path.
    set join {xor ""}
    if {[dict exists $constant u$name] && [dict get $constant u$name] == 0} {
      set join {or ""}
    } elseif {[dict exists $constant w$name] && [dict get $constant w$name] == 0} {
      set join {and ~}
    }
    set needed {}
    set stack [list $output]
    while {[llength $stack]} {
      set stack [lassign $stack signal]
      if {![dict exists $driver_of $signal] || [lsearch -exact -index 0 $needed $signal] >= 0} {
        continue
      }
      lassign [dict get $driver_of $signal] master inputs output_pin
      set resolved {}
      foreach {pin input} $inputs {
        while {[dict exists $alias $input] && [dict get $alias $input] ne "?"} {
          set input [dict get $alias $input]
        }
        lappend resolved $pin $input
        lappend stack $input
      }
      lappend needed [list $signal $master $resolved $output_pin]
    }
    dict set patches [lindex $pair 0] [list $output $needed {*}$join]
  }
  return $patches
}

# Database net of a signal of the mapped difference: a source's own net, else a new net
proc difference_net {signal} {
  global blif_sources eco_difference_nets eco_flops
  if {[info exists eco_difference_nets($signal)]} {
    return $eco_difference_nets($signal)
  }
  set block [ord::get_db_block]
  set source ""
  foreach name [array names blif_sources] {
    if {$blif_sources($name) eq $signal} {
      set source $name
    }
  }
  if {$source eq ""} {
    set net [new_net]
  } elseif {[regexp {^R:new:(.*)$} $source -> name]} {
    set net [[$eco_flops($name) findITerm Q] getNet]
  } elseif {[regexp {^R:(.*)$} $source -> name]} {
    set net [[[$block findInst $name] findITerm Q] getNet]
  } elseif {[regexp {^P:(.*)$} $source -> name]} {
    set net [[$block findBTerm $name] getNet]
  } elseif {[regexp {^M:(.*):([^:]+)$} $source -> name pin]} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
  } else {
    utl::error FLW 1029 "difference patch reads $source, which has no database net"
  }
  if {$net eq "NULL"} {
    utl::error FLW 1029 "difference patch reads $source, whose pin has no net"
  }
  set eco_difference_nets($signal) $net
  return $net
}

# Cells of one difference patch, each made once, and the net of its output
proc build_difference {output needed} {
  global eco_difference_built
  foreach item $needed {
    lassign $item signal master inputs output_pin
    if {[info exists eco_difference_built($signal)]} {
      continue
    }
    set eco_difference_built($signal) 1
    set inst [new_cell [[ord::get_db] findMaster $master]]
    foreach {pin input} $inputs {
      [$inst findITerm $pin] connect [difference_net $input]
    }
    [$inst findITerm $output_pin] connect [difference_net $signal]
  }
  return [difference_net $output]
}

proc blif_lines {keyword names} {
  set lines {}
  for {set i 0} {$i < [llength $names]} {incr i 50} {
    lappend lines "[expr {$i ? "" : "$keyword "}][join [lrange $names $i [expr {$i + 49}]] " "][expr {$i + 50 < [llength $names] ? " \\" : ""}]"
  }
  return $lines
}
