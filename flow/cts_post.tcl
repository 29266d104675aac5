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

# USEFUL SKEW
# The walker's issue counters and block address end paths of 35 gates or more, which
# repair cannot shorten, while the paths that they start have room. A register that still
# ends a failing path after repair, starts none within 45 ps and is clocked at least 30 ps
# before the latest register takes its clock through one more buffer, for each leaf net.
# The bound keeps the tree's insertion and skew as they are.
proc delay_late_captures {round} {
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    set groups [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
        set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
        set clock_pin [get_pins -quiet $cell/CLK]
        set output [get_pins -quiet $cell/QN]
        if {![llength $clock_pin] || ![llength $output]} continue
        if {[get_property $output slack_max] < 45} continue
        if {[get_property $clock_pin arrival_max_rise] > $latest - 30} continue
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set index 0
    dict for {net pins} $groups {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins \
            -buffer_name useful_skew_${round}_$index -net_name useful_skew_${round}_$index
        incr index
    }
    puts [format "useful skew: round %d delays %d registers behind %d buffers, latest clock %.1f ps" \
        $round [llength [concat {*}[dict values $groups]]] $index $latest]
}
delay_late_captures 1
estimate_parasitics -placement
delay_late_captures 2
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
