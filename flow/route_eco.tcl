# ECO ON THE ROUTED LAYOUT
# Setup and hold are judged again on the extracted wires of the detailed route, in both
# modes at both corners. Where the layout tool brings a routed-timing repair of its own,
# its settings name the script (ROUTED_REPAIR_TCL); otherwise the SLVT swaps of
# flow/eco.tcl mend setup without touching the wires.
source $::env(FLOW_DIR)/shift_mode.tcl
add_shift_mode
set_mode func
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
    source $::env(ROUTED_REPAIR_TCL)
} else {
    source $::env(FLOW_DIR)/eco.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_eco.spef
    read_spef $::env(RESULTS_DIR)/5_2_eco.spef
    eco_setup_vt $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_FLOOR) 4
}
