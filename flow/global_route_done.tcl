# After global routing

# Antennas first, then slew and timing again
# In run 11 the flow's antenna repair came after its slew repair, so long nets carried their
# diodes unbuffered. Here the diodes go in with a 20% ratio margin, since the detailed
# router's detours add metal, and the slew, capacitance and timing repairs follow them.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# The diodes' connections are routed before the parasitics can be estimated again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_diodes.rpt
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_timing.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Antennas that the repairs left go to the ECO stage after detailed routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(PROJECT_DIR)/flow/channel_report.tcl
