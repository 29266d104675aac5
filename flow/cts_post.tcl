# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source $::env(FLOW_DIR)/hold_classes.tcl
report_hold_classes tree 20 {slow fast}

# SCAN ORDER
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_order.tcl
scan_reorder
scan_control_split scan_en 30.0
scan_control_split scan_mode 30.0
estimate_parasitics -placement
report_hold_classes reordered 20 {slow fast}

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, each where it is worst.
source $::env(FLOW_DIR)/hold_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_hold_classes repaired 20 {slow fast}
