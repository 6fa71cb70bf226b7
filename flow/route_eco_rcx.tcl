# Parasitics of the routed database for the repair stage, in a session of its own
# Extraction reorders each net's wire in the database, and the detailed router then reads
# some of the reordered pin jogs as non-orthogonal wires (DRT-1010). The repair stage
# therefore reads this SPEF and never extracts before it routes.
#
# RCX_RULES names the kit's extraction rules for the corner (its max rules for the slow
# corner, its min rules for the fast one). The platform's single set of rules, with no
# resistance on the cuts, read lighter than the slow corner's parasitics at sign-off: run 19
# left 98 pins over the slew limit at ss after a repair on it. The cut resistances are the
# kit's typical contact and via resistances (ohm a cut) from its ngspice r+c parameters.

set params_path $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
set file [open $params_path]
set params [read $file]
close $file
read_db $::env(ODB)
set tech [ord::get_db_tech]
foreach {layer param} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
  if {![regexp "\\m$param=(\[0-9.eE+-\]+)" $params -> ohms]} {
    utl::error FLW 968 "$params_path gives no $param for $layer"
  }
  [$tech findLayer $layer] setResistance $ohms
  puts "cut $layer: $ohms ohm"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
