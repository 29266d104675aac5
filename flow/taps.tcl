source $::env(FLOW_DIR)/geometry.tcl

# TAPS AND END CAPS
set tap_master $::env(TAP_CELL_NAME)
set tap_pitch 25.0

tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# NARROW ROWS
# Rows beside the SRAMs that are under 14 um wide get no taps, so a bare row gets one
# tap every 40 um from its west end and one at its east end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]
set step [dbu 40.0]

set tapped_rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped_rows $y $x
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set bare 1
    if {[dict exists $tapped_rows $y]} {
        foreach x [dict get $tapped_rows $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set bare 0
            }
        }
    }
    if {!$bare} continue
    set site [[$row getSite] getWidth]
    set last [expr {[$box xMax] - $tap_width}]
    set places {}
    for {set x [$box xMin]} {$x < $last} {incr x $step} {
        lappend places $x
    }
    set east [expr {[$box xMin] + (($last - [$box xMin]) / $site) * $site}]
    if {$east - [lindex $places end] >= $tap_width} {
        lappend places $east
    }
    foreach x $places {
        set inst [odb::dbInst_create $block $master "TAP_NARROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIXED
        incr added
    }
}
puts "taps: $added taps placed in bare rows"
