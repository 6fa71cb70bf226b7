# After global routing

# Antennas with a margin, ahead of detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(PROJECT_DIR)/flow/channel_report.tcl
