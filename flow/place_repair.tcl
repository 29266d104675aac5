# SCAN CONTROL TREES
# The trees' leaves follow their loads to the places that placement gave them.
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan.tcl
scan_control_regroup scan_en 30.0
scan_control_regroup scan_mode 30.0
detailed_placement

# SETUP REPAIR
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
