read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A west-column SRAM turned to face away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lassign [$inst getLocation] origin_x origin_y
        set box [$inst getBBox]
        $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
        $inst setPlacementStatus FIRM
        break
    }
}

# A tap cell cut off from ground
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        [$inst findITerm VSS] disconnect
        break
    }
}

write_db $::env(SPOILED_DB)
