# After global routing

# Antennas that the repairs left go to the repair stage after detailed routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(PROJECT_DIR)/flow/channel_report.tcl
