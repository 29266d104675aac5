# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, each where it is worst.
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
