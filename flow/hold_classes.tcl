# HOLD ENDS BY CLASS
# Sorts every hold end under the threshold by what feeds it: scan links within one
# clock leaf, across leaves behind one gate, across clock gates, functional paths and
# SRAM outputs. A leaf is the net on a register's clock pin, its gate the nearest clock
# gate upstream through clock buffers.

proc hold_clock_gate {net} {
    global hold_gate_of
    set name [$net getName]
    if {[info exists hold_gate_of($name)]} {
        return $hold_gate_of($name)
    }
    set gate root
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set gate [hold_clock_gate [$input getNet]]
            }
        }
    }
    set hold_gate_of($name) $gate
    return $gate
}

proc hold_leaf {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    return [$clock_pin getNet]
}

proc hold_class {path} {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        return port
    }
    set start_cell [get_cells -of_objects $start_pin]
    set end_cell [get_cells -of_objects $end_pin]
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $start_cell] name]]} {
        return sram_output
    }
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $end_cell] name]]} {
        return sram_input
    }
    if {![string match */SI $end_name]} {
        return functional
    }
    set start_leaf [hold_leaf [get_full_name $start_cell]]
    set end_leaf [hold_leaf [get_full_name $end_cell]]
    if {$start_leaf eq "" || $end_leaf eq ""} {
        return scan_other
    }
    if {[$start_leaf getName] eq [$end_leaf getName]} {
        return scan_same_leaf
    }
    if {[hold_clock_gate $start_leaf] eq [hold_clock_gate $end_leaf]} {
        return scan_across_leaves
    }
    return scan_across_gates
}

proc report_hold_classes {label threshold corners} {
    global hold_gate_of
    array unset hold_gate_of
    set classes {scan_same_leaf scan_across_leaves scan_across_gates scan_other functional sram_output sram_input port}
    foreach corner $corners {
        foreach class $classes {
            set count($class) 0
            set failing($class) 0
            set worst($class) ""
        }
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 200000 \
            -endpoint_path_count 1 -slack_max $threshold]
        foreach path $ends {
            set class [hold_class $path]
            set slack [get_property $path slack]
            incr count($class)
            if {$slack < 0} {
                incr failing($class)
            }
            if {$worst($class) eq "" || $slack < $worst($class)} {
                set worst($class) $slack
            }
        }
        puts [format "hold classes %s %s: ends under %.1f ps" $label $corner $threshold]
        puts [format "  %-20s %8s %8s %10s" class ends failing worst_ps]
        foreach class $classes {
            if {$count($class) == 0} continue
            puts [format "  %-20s %8d %8d %10.1f" $class $count($class) $failing($class) $worst($class)]
        }
    }
}
