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

# The host fill's valid pin moved to the west edge
set bterm [$block findBTerm fill_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus PLACED

# One seam left open
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

# About 2,000 um2 of unconnected buffers, past the planned utilization
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
for {set index 0} {$index < 7000} {incr index} {
    odb::dbInst_create $block $buffer spoil_buffer_$index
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
