# PORT ORDER
# Ports matching a pattern, in declaration order of buses and then by bit
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend group [list $bit $name]
            }
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend found [lindex $entry 1]
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $patterns"
    }
    return $found
}

# Spread ports evenly from one end of a span to the other, on alternating layers
proc spread_pins {ports edge from to layers} {
    global fp
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $fp(die_x1) $along] }
            south { set location [list $along 0.0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return $step
}

# WEST EDGE
set rx_ports [ports_like {rx_tdata* rx_tkeep* rx_tlast rx_tvalid rx_tready}]
set res_ports [ports_like {res_tdata* res_tkeep* res_tlast res_tvalid res_tready}]
set rx_step [spread_pins $rx_ports west [expr {$fp(y1) - 1.0}] [expr {$fp(mid_y) + 1.0}] {M4 M6}]
set res_step [spread_pins $res_ports west [expr {$fp(mid_y) - 1.0}] [expr {$fp(y0) + 1.0}] {M4 M6}]
puts "pins: rx_ at [format %.3f [expr {abs($rx_step)}]] um, res_ at [format %.3f [expr {abs($res_step)}]] um"

# EAST EDGE
set fill_ports [ports_like {fill_tdata* fill_tkeep* fill_tlast fill_tvalid fill_tready}]
set fill_step [spread_pins $fill_ports east [expr {$fp(y1) - 1.0}] [expr {$fp(y0) + 1.0}] {M4 M6}]
puts "pins: fill_ at [format %.3f [expr {abs($fill_step)}]] um"

# SOUTH EDGE
# Register port and its reset under the bridge at the south end of the west band
set register_ports [concat [ports_like {reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack reg_irq}] mgmt_rst_n]
spread_pins $register_ports south [expr {$fp(x0) + 2.0}] [expr {$fp(band_x1) - 2.0}] {M5 M7}

# Clocks and the core reset at the centre line, so that both trees start in the middle
set centre [expr {$fp(die_x1) / 2.0}]
spread_pins {mgmt_clk core_clk core_rst_n} south [expr {$centre - 1.5}] [expr {$centre + 1.5}] {M5}

# Scan ports across the rest of the south edge, one chain's pair beside each other
set scan_ports {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_half [expr {[llength $scan_ports] / 2}]
spread_pins [lrange $scan_ports 0 [expr {$scan_half - 1}]] south [expr {$fp(band_x1) + 2.0}] [expr {$centre - 4.0}] {M5 M7}
spread_pins [lrange $scan_ports $scan_half end] south [expr {$centre + 4.0}] [expr {$fp(x1) - 4.0}] {M5 M7}

# Every port must now have a place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
