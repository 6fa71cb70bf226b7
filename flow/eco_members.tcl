# ECO site members: the gather's sample output registers and the combiner's short-range
# select, found by name and by tracing from the last use_short register

set block [ord::get_db_block]

# Sample registers
set eco_members {}
foreach inst [$block getInsts] {
  if {[string match {u_gather.gather_samples*} [$inst getName]]} {
    lappend eco_members $inst
  }
}
set sample_registers [llength $eco_members]

# The select is the first logic behind the last use_short register, through buffers
set select_register {}
foreach inst [$block getInsts] {
  if {![string match {u_resampler.use_short*} [$inst getName]]} {
    continue
  }
  # Through repair buffers, to the D pins that the register feeds
  set last 1
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match {sky130_fd_sc_hd__*buf*} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [string match {u_resampler.use_short*} [$load getName]]} {
        set last 0
      }
    }
  }
  if {$last} {
    lappend select_register $inst
  }
}
if {[llength $select_register] != 1} {
  utl::error FLW 904 "expected one last use_short register, found [llength $select_register]"
}
lappend eco_members $select_register
set nets [list [[$select_register findITerm Q] getNet]]
set select_gates 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $select_register} {
      continue
    }
    if {[string match {sky130_fd_sc_hd__*buf*} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lappend eco_members $inst
      incr select_gates
    }
  }
}
if {$sample_registers != 128 || $select_gates == 0} {
  utl::error FLW 905 "ECO site: $sample_registers sample registers and $select_gates select gates"
}
