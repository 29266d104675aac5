foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design dte_walker
read_sdc $::env(CHECK_SDC)

# WORST END OF EACH ISSUE STAGE GROUP
# No wire load is set, so the slacks count cell delays only and compare two netlists' logic depth.
set groups {
    u_issue.res_credit u_issue.rx_credit u_issue.head_ u_issue.iss_word u_issue.iss_ u_issue.early_
    u_issue.g_queue u_issue.elements u_issue.issue_count u_issue
    u_store u_fields u_prefetch w_ g_level
}
foreach group $groups {
    set pins [get_pins -quiet ${group}*/D]
    if {![llength $pins]} {
        puts [format "group %-20s no registers" $group]
        continue
    }
    foreach path [find_timing_paths -path_delay max -to $pins] {
        puts [format "group %-20s %7.1f  %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
