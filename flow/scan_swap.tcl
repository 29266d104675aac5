source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan.tcl
scan_swap
