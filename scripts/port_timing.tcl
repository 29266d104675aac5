# PORT TIMING
# Setup and hold at each port group's inputs and the clock-to-output delay of its outputs,
# in one corner, on the flat routed netlist or on the block's timing model in a harness.
# Both read the functional constraints with every port delay at 0 on the clock edge at the
# pin and no clock uncertainty, so the figures read like the model's own arcs.
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)

# The clock ports take no driving cell, so that both views see the same edge at the pin.
set sdc_in [open $::env(PORT_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set removed [regsub -all -line {^set_driving_cell .*\[get_ports \{core_clk mgmt_clk\}\]\s*$} $sdc_text {} sdc_text]
if {$removed != 1} {
    error "port timing: $removed driving cell lines for the clock ports, not 1"
}
set sdc_file $::env(PORT_WORK)/constraints.sdc
set sdc_out [open $sdc_file w]
puts $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_file

set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]

# PORT GROUPS
set groups {
    rx_   core_clk
    res_  core_clk
    fill_ core_clk
    reg_  mgmt_clk
    scan_ core_clk
}
set constant {scan_en scan_mode}
dict for {prefix clock} $groups {
    set inputs($prefix) {}
    set outputs($prefix) {}
    foreach port [get_ports ${prefix}*] {
        if {[get_full_name $port] in $constant} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs($prefix) $port
        } else {
            lappend outputs($prefix) $port
        }
    }
    if {[llength $inputs($prefix)]} {
        set_input_delay 0 -clock $clock $inputs($prefix)
    }
    if {[llength $outputs($prefix)]} {
        set_output_delay 0 -clock $clock $outputs($prefix)
    }
}

if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
}

# WORST PATHS
proc worst_end {kind args} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

proc period_of {clock} {
    return [get_property [get_clocks $clock] period]
}

set rows {}
dict for {prefix clock} $groups {
    set period [period_of $clock]
    if {[llength $inputs($prefix)]} {
        foreach {check kind} {setup max hold min} {
            set end [worst_end $kind -from $inputs($prefix)]
            if {$end eq ""} {
                lappend rows [list $prefix $check "" "" "" ""]
                continue
            }
            set slack [get_property $end slack]
            set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
            lappend rows [list $prefix $check $value [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] $slack]
        }
    }
    if {[llength $outputs($prefix)]} {
        foreach {check kind} {output_max max output_min min} {
            set end [worst_end $kind -to $outputs($prefix)]
            if {$end eq ""} {
                lappend rows [list $prefix $check "" "" "" ""]
                continue
            }
            set slack [get_property $end slack]
            set value [expr {$check eq "output_max" ? $period - $slack : $slack}]
            lappend rows [list $prefix $check $value [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] $slack]
        }
    }
}

set csv [open $::env(PORT_CSV) w]
puts $csv "corner,view,group,check,ps,start,end"
foreach row $rows {
    lassign $row prefix check value start end slack
    set figure [expr {$value eq "" ? "" : [format %.1f $value]}]
    puts $csv [join [list $::env(PORT_CORNER) $::env(PORT_VIEW) $prefix $check $figure $start $end] ,]
    puts [format "%-5s %-10s %8s  %s -> %s" $prefix $check $figure $start $end]
}
close $csv

# CLOCK INSERTION
# Mean arrival at the registers, the figure that the port budgets count from.
if {[info exists ::env(PORT_INSERTION)] && $::env(PORT_INSERTION) ne ""} {
    if {[info commands mean_clock_arrival] eq ""} {
        error "port timing: the constraints brought no mean_clock_arrival"
    }
    set ::clock_tree_built 1
    set out [open $::env(PORT_INSERTION) w]
    puts $out "corner,clock,mean_ps"
    foreach clock {core_clk mgmt_clk} {
        set mean [mean_clock_arrival $clock]
        puts $out [join [list $::env(PORT_CORNER) $clock [format %.1f $mean]] ,]
        puts [format "insertion %s: mean %.1f ps" $clock $mean]
    }
    close $out
    report_clock_latency -digits 1
}
