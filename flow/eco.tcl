# SETUP ECO ON THE ROUTED LAYOUT
# Cells on the setup paths that end under a margin at the slow corner take their SLVT
# twin. The twin has the same footprint and pins, so the routing stays as it is. A swap
# on a hold path that ends under the hold floor, in either mode at either corner, is
# undone. The layout's parasitics are extracted first.

proc eco_slack_ps {path_end} {
    return [sta::time_sta_ui [$path_end slack]]
}

proc eco_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        return ""
    }
    set twin "${base}_ASAP7_75t_SL"
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Worst path ends of a kind in the scenes given, under a slack in ps
proc eco_ends {kind scenes slack count} {
    return [find_timing_paths -path_delay $kind -scenes $scenes -slack_max $slack \
                -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

proc eco_worst {kind scenes} {
    set ends [find_timing_paths -path_delay $kind -scenes $scenes -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "eco: no $kind path in $scenes"
    }
    return [eco_slack_ps [lindex $ends 0]]
}

proc eco_setup_vt {setup_margin hold_floor rounds} {
    set block [ord::get_db_block]
    set setup_scenes {slow}
    set hold_scenes {fast slow shift_fast shift_slow}
    set hold_before [eco_worst min $hold_scenes]
    set floor [expr {min($hold_floor, $hold_before)}]
    puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps" [eco_worst max $setup_scenes] $hold_before]

    set swapped [dict create]
    set barred [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [eco_ends max $setup_scenes $setup_margin 400]
        if {![llength $ends]} break
        set count 0
        foreach path_end $ends {
            foreach pin [[$path_end path] pins] {
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [dict exists $barred [$inst getName]]} continue
                set twin [eco_twin $inst]
                if {$twin eq ""} continue
                dict set swapped [$inst getName] [[$inst getMaster] getName]
                replace_cell [get_cells [$inst getName]] $twin
                incr count
            }
        }
        # Undo swaps that hold paths under the floor pass through
        set undone 0
        foreach path_end [eco_ends min $hold_scenes $floor 2000] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $swapped $name]} {
                    replace_cell [get_cells $name] [dict get $swapped $name]
                    dict unset swapped $name
                    dict set barred $name 1
                    incr undone
                }
            }
        }
        puts [format "eco: round %d, %d cells to SLVT, %d undone for hold, setup %.1f ps, hold %.1f ps" \
                  $round $count $undone [eco_worst max $setup_scenes] [eco_worst min $hold_scenes]]
        if {$count == 0} break
    }
    puts [format "eco: after, %d cells swapped, setup %.1f ps at SS, hold %.1f ps" \
              [dict size $swapped] [eco_worst max $setup_scenes] [eco_worst min $hold_scenes]]
}
