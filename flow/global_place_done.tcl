# After global placement

source $::env(PROJECT_DIR)/flow/macro_registers.tcl

# Scan chains and the scan enable tree
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scan_enable.tcl

# Buffers from timing-driven placement and the scan enable tree join the supply nets
global_connect

source $::env(PROJECT_DIR)/flow/place_report.tcl
