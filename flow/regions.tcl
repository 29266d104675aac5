source $::env(FLOW_DIR)/geometry.tcl
floorplan_geometry

# MEMBERS
set block [ord::get_db_block]
set fences [unit_fences]
set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [string map {\\ ""} [$inst getName]]
    dict for {fence entry} $fences {
        set matched 0
        foreach pattern [lindex $entry 0] {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {$matched} {
            dict lappend members $fence $inst
            break
        }
    }
}

# REGIONS
# A fence whose cells would fill its boxes beyond the placement density is refused,
# because the placer then overflows.
dict for {fence entry} $fences {
    lassign $entry patterns boxes
    set free 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set area 0.0
    set insts [expr {[dict exists $members $fence] ? [dict get $members $fence] : {}}]
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set fill [expr {$area / $free}]
    puts [format "regions: %-8s %6d cells, %6.0f um2 in %6.0f um2, %4.1f%%" $fence [llength $insts] $area $free [expr {100.0 * $fill}]]
    if {![llength $insts]} {
        error "regions: no cell matches $patterns"
    }
    if {$fill > $::env(PLACE_DENSITY)} {
        error "regions: $fence needs [format %.0f $area] um2 at a density over $::env(PLACE_DENSITY)"
    }
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $fence]
    foreach inst $insts {
        $group addInst $inst
    }
}

