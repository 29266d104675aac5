source $::env(FLOW_DIR)/hold_repair.tcl

source $::env(FLOW_DIR)/shift_mode.tcl

# TIMING ON GLOBAL ROUTES
# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SHIFT MODE HOLD
# The repairs above saw the functional mode alone.
add_shift_mode
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay min -scenes {shift_slow shift_fast} -format end -group_path_count 3
report_checks -path_delay min -scenes {slow fast} -format end -group_path_count 3
