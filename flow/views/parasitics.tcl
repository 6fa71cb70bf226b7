# Parasitics of the routed database at one corner, in a session of its own

read_db $::env(ODB)

# Cut resistances from the kit's technology LEF of the nominal corner
# The database carries the platform's estimates, far below the kit's figures for via3 and
# via4, and the extraction rules hold no cut resistance of their own.
set file [open $::env(CUT_LEF)]
set resistances [dict create]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^END } $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set resistances $layer $ohms
  }
}
close $file
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $resistances $name]} {
    utl::error FLW 940 "no resistance for cut layer $name in $::env(CUT_LEF)"
  }
  $layer setResistance [dict get $resistances $name]
  utl::info FLW 941 "$name: [dict get $resistances $name] ohm a cut"
}

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
