# After global routing

# The flow's own antenna repair has run by now. A second round with a 30% ratio margin
# added about 2,900 diodes and left the design too congested to route again (GRT-0232),
# so the remaining violations go to the repair after detailed routing.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(PROJECT_DIR)/flow/channel_report.tcl
