# Parasitics of the routed database for the repair stage, in a session of its own
# Extraction reorders each net's wire in the database, and the detailed router then reads
# some of the reordered pin jogs as non-orthogonal wires (DRT-1010). The repair stage
# therefore reads this SPEF and never extracts before it routes.

read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
