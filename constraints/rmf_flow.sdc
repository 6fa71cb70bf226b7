# rmf constraints for implementation

# The functional constraints with scan_en and scan_mode left free. Placement, tree and
# routing repair then see the shift paths (scan data, scan enable, reset bypass) as well,
# so their hold is repaired too. Sign-off holds both pins by case analysis in each mode.
source $::env(PROJECT_DIR)/constraints/rmf_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
