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

# Two cells in five turned SLVT
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} continue
    if {[incr index] % 5 >= 2} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

write_db $::env(SPOILED_DB)
