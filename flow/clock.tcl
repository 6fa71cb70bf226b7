# After the clock tree: port budgets against the built tree, then setup and hold repair
# ORFS has unset SDC_FILE by this step, so the constraint file comes in as RMF_SDC.
set ::clock_tree_built 1
source $::env(RMF_SDC)
estimate_parasitics -placement
repair_timing_helper
source $::env(PROJECT_DIR)/flow/detail_place.tcl
detailed_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
