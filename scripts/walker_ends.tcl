foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# WORST END OF EACH REGISTER GROUP
set groups {
    u_walker.u_issue.elements u_walker.u_issue.issue_count u_walker.u_issue.rx_credit u_walker.u_issue.res_credit
    u_walker.u_issue.head_ u_walker.u_issue.queue_count u_walker.u_issue.read_pointer u_walker.u_issue.next_select
    u_walker.u_issue.early_ u_walker.u_issue.iss_ u_walker.u_issue.g_queue u_walker.u_issue
    u_walker.w_reps u_walker.w_instance u_walker.w_block u_walker.w_next u_walker.w_ u_walker.g_level
    u_walker.u_store.product u_walker.u_store u_walker.u_fields u_walker.u_prefetch u_walker
}
foreach group $groups {
    set pins [get_pins -quiet ${group}*/D]
    if {![llength $pins]} {
        puts [format "group %-28s no registers" $group]
        continue
    }
    foreach path [find_timing_paths -path_delay max -to $pins] {
        puts [format "group %-28s %7.1f  %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# WORST WALKER ENDS
report_checks -path_delay max -to [get_pins u_walker.*/D] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_pins u_walker.*/D] -fields {fanout} -digits 1
