# OUTLINE
source $::env(FLOW_DIR)/geometry.tcl
floorplan_geometry
global fp

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($fp(x1) - $fp(x0)) * ($fp(y1) - $fp(y0))}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {$fp(x1) - $fp(x0)}] [expr {$fp(y1) - $fp(y0)}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# PINS
source $::env(FLOW_DIR)/pins.tcl
