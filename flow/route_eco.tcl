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

# SCAN CONTROL BRANCHES
# The timer holds scan_en and scan_mode constant, so it reads too little slew on their
# trees, while sign-off judges every pin. A branch drives about 99 leaves across its region,
# and sign-off read up to 321 ps at the leaves' inputs at SS against the 320 ps limit. The
# branches take their SLVT twin, which keeps the footprint and the wires, and the leaves'
# input slew is reported with the constants lifted.
foreach cell [get_cells {scan_en_branch_* scan_mode_branch_*}] {
    set name [get_full_name $cell]
    unset_dont_touch $name
    replace_cell $cell [string map {_ASAP7_75t_L _ASAP7_75t_SL} [get_property $cell ref_name]]
    set_dont_touch $name
}
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set worst_slew 0.0
foreach pin [get_pins {scan_en_leaf_*/A scan_mode_leaf_*/A}] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "eco: scan control branches to SLVT, leaves' input slew at most %.1f ps with the constants lifted" $worst_slew]
set_case_analysis 0 $scan_controls
