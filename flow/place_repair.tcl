# SETUP REPAIR
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
