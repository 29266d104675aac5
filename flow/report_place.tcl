foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/geometry.tcl
floorplan_geometry

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# LANE STAGES
foreach stage {s1 s2 s3 s4 out} {
    puts "lane stage $stage"
    report_checks -path_delay max -to [get_cells gen_lane*.u_lane.${stage}_*] -format end
}

# DENSITY BY REGION
set block [ord::get_db_block]
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set macros {}
set cells {}
set units [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [box_um [$inst getBBox]]
    } else {
        set box [box_um [$inst getBBox]]
        lappend cells $box
        set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
        if {[string match gen_lane* $unit]} {
            set unit gen_lane
        }
        dict lappend units $unit $box
    }
}
foreach blockage [$block getBlockages] {
    lappend macros [box_um [$blockage getBBox]]
}
dict for {name boxes} [floorplan_regions] {
    set free 0.0
    set used 0.0
    foreach region $boxes {
        lassign $region x0 y0 x1 y1
        set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macros {
            set free [expr {$free - [overlap $region $macro]}]
        }
        foreach cell $cells {
            set used [expr {$used + [overlap $region $cell]}]
        }
    }
    puts [format "density %-15s %6.0f um2 of %6.0f um2 free, %5.1f%%" $name $used $free [expr {100.0 * $used / $free}]]
}

# UNITS BY REGION
set regions [floorplan_regions]
dict for {unit boxes} $units {
    if {[llength $boxes] < 100} continue
    set line [format "unit %-16s %6d cells" $unit [llength $boxes]]
    set total 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
    }
    dict for {name region_boxes} $regions {
        set inside 0.0
        foreach region $region_boxes {
            foreach box $boxes {
                set inside [expr {$inside + [overlap $region $box]}]
            }
        }
        append line [format "  %s %3.0f%%" $name [expr {100.0 * $inside / $total}]]
    }
    puts $line
}
