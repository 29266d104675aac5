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
# The repair may not take the placement past the utilization that the outline was sized for.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 \
    -max_utilization $::env(PLACE_MAX_UTILIZATION) -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# PORT BUFFERS
# Every signal port meets a buffer or an inverter, which sign-off requires. Setup repair may fold one
# into the logic behind it (res_tready on one layout), so an input port left without its
# buffer gets one again, an output port so left stops the flow, and all port buffers are
# then kept from the later repairs.
proc port_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set restored 0
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {core_clk mgmt_clk}} continue
        if {![llength [$net getITerms]]} continue
        if {[port_buffer $bterm] eq ""} {
            if {[$bterm getIoType] ne "INPUT"} {
                error "ports: output $name has lost its buffer"
            }
            set safe [regsub -all {[^A-Za-z0-9_]} $name _]
            insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_SL \
                -buffer_name port_buffer_$safe -net_name port_buffer_${safe}_net
            incr restored
        }
        set_dont_touch [[port_buffer $bterm] getName]
        incr kept
    }
    puts "ports: $restored port buffers restored, $kept kept from repair"
}
restore_port_buffers
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
