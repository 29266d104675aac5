source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan.tcl

# A first placement gives the flops the places that the chains follow.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3
scan_stitch
scan_control_tree scan_en
scan_control_tree scan_mode
