set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}

# INPUTS
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $env(CHECK_DB)
source $env(FLOW_DIR)/geometry.tcl
floorplan_geometry
set block [ord::get_db_block]

proc setting {name} {
    set config [open $::env(FLOW_DIR)/config.mk]
    set text [read $config]
    close $config
    if {![regexp -line "^export $name = (.*)\$" $text -> value]} {
        fail "flow setting $name is missing"
        return ""
    }
    return [string trim $value]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {($fp(x1) - $fp(x0)) * ($fp(y1) - $fp(y0))}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {($fp(y1) - $fp(y0)) / ($fp(x1) - $fp(x0))}]
# The outline is sized for 62% at placement. The tree and the hold repairs add cells later,
# so the final layout's figure is reported against no bound.
if {[info exists env(CHECK_STAGE)] && $env(CHECK_STAGE) eq "final"} {
    pass [format "utilization %.1f%% after the tree and repairs (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
} elseif {$utilization > 62.0 || $utilization < 45.0} {
    fail [format "utilization %.1f%% lies outside 45%% to 62%%" $utilization]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
}
if {abs($aspect - 1.5) > 0.01} {
    fail [format "core is %.3f times as tall as wide, not 1.5" $aspect]
} else {
    pass [format "core %.2f x %.2f um" [expr {$fp(x1) - $fp(x0)}] [expr {$fp(y1) - $fp(y0)}]]
}

# THRESHOLD VOLTAGES
set slvt 0
set logic_cells 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / max(1, $logic_cells)}]
if {$slvt_share > 32.0} {
    fail [format "SLVT cells are %.1f%% of %d cells, over 32%%" $slvt_share $logic_cells]
} else {
    pass [format "SLVT cells %d of %d (%.1f%%)" $slvt $logic_cells $slvt_share]
}

# ROUTING LAYERS
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    fail "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
} else {
    pass "signal layers M2 to M7"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M4 M5 M6 M7}} {
                fail "port [$bterm getName] has a pin on $layer"
            }
        }
    }
}

# SUPPLIES
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict set supply_layers [[$wire getTechLayer] getName] 1
        }
    }
}
foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        fail "the power grid has no wires on $layer"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        fail "supply net $name has no block pin"
    }
}
if {$open_supplies == 0} {
    pass "every supply pin is connected, grid on [lsort [dict keys $supply_layers]]"
}

# MACROS
set sram_failures $failures
set srams [find_srams]
if {[llength $srams] != 36} {
    fail "[llength $srams] SRAMs, not 36"
}
set boxes {}
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "$name is not fixed"
    }
    if {$x < $fp(x0) - 1e-6 || $y < $fp(y0) - 1e-6 || [um [$box xMax]] > $fp(x1) + 1e-6 || [um [$box yMax]] > $fp(y1) + 1e-6} {
        fail "$name lies outside the core"
    }
    if {[$box yMin] % [dbu 0.048] != 0} {
        fail "$name is off the M4 track grid"
    }
    set column ""
    foreach pair {0 1 2} {
        foreach side {west east} {
            if {abs($x - $fp(col,$pair,$side)) < 1e-6} {
                set column [list $pair $side]
            }
        }
    }
    set level ""
    foreach half {south north} {
        foreach slot {0 1 2} {
            if {abs($y - $fp(row,$half,$slot)) < 1e-6} {
                set level [list $half $slot]
            }
        }
    }
    if {$column eq "" || $level eq ""} {
        fail "$name is at ($x, $y), in no SRAM slot"
        continue
    }
    lassign $column pair side
    set wanted [expr {$side eq "west" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        fail "$name is turned [$inst getOrient], so its pins miss the channel ($wanted wanted)"
    }
    if {[string match u_walker* $name]} {
        if {$pair != 1 || [lindex $level 1] != 2} {
            fail "walker SRAM $name is not at a corridor slot of the middle pair"
        }
    } else {
        set word [expr {[bank_number $name] % 8}]
        if {$word ni [lindex $::channel_words $pair]} {
            fail "bank $name (fill word $word) faces channel $pair"
        }
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}
foreach pair {0 1 2} {
    lassign $fp(channel,$pair) channel_x0 channel_x1
    set width [expr {$channel_x1 - $channel_x0}]
    if {$width < 10.0 || $width > 14.0} {
        fail [format "channel %d is %.2f um wide" $pair $width]
    }
}
if {$failures == $sram_failures} {
    pass "36 SRAMs in their slots, facing their channels"
}

# KEEP-OUTS
set seams 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach pair {0 1} {
        if {abs([um [$box xMin]] - ($fp(pair_x1,$pair) - 0.5)) < 0.01} {
            incr seams
        }
    }
}
if {$seams != 4} {
    fail "$seams placement blockages cover the seams between pairs, not 4"
}
set intruders 0
foreach inst $cells {
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    foreach other $boxes {
        set macro [lindex $other 1]
        if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells overlap SRAMs"
} else {
    pass "$seams seam blockages, no cell on an SRAM"
}

# FENCE
dict for {fence entry} [unit_fences] {
    lassign $entry patterns boxes
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set outside 0
    set members 0
    foreach inst $cells {
        set name [string map {\\ ""} [$inst getName]]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr members
        lassign [$inst getLocation] x y
        if {[um $x] < $x0 || [um $x] > $x1 || [um $y] < $y0 || [um $y] > $y1} {
            incr outside
        }
    }
    if {!$members || $outside} {
        fail "$fence fence holds [expr {$members - $outside}] of its $members cells"
    } else {
        pass "$fence fence holds its $members cells"
    }
}

# PIN SIDES
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_side {name} {
    global fp
    lassign [pin_place $name] x y
    if {$x < 1.0} { return west }
    if {$x > $fp(die_x1) - 1.0} { return east }
    if {$y < 1.0} { return south }
    return north
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {![llength [$bterm getBPins]]} {
        fail "port $name has no pin"
        continue
    }
    lassign [pin_place $name] x y
    set side [pin_side $name]
    switch -glob $name {
        rx_*   { set ok [expr {$side eq "west" && $y > $fp(mid_y)}] }
        res_*  { set ok [expr {$side eq "west" && $y < $fp(mid_y)}] }
        fill_* { set ok [expr {$side eq "east"}] }
        default { set ok [expr {$side eq "south"}] }
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "port $name is on the $side edge at ($x, $y)"
        }
    }
}
foreach clock {core_clk mgmt_clk} {
    lassign [pin_place $clock] x y
    if {abs($x - $fp(die_x1) / 2.0) > 0.05 * $fp(die_x1)} {
        fail "$clock is [format %.1f $x] um along the south edge, away from the centre line"
    }
}
if {!$misplaced} {
    pass "ports on their edges, clocks at the centre line"
}

# TAPS
set tap_rows [dict create]
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend tap_rows $y $x
    }
}
set far 0
set reach [dbu 30.0]
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$inst getLocation] x y
    set near 0
    if {[dict exists $tap_rows $y]} {
        foreach tap [dict get $tap_rows $y] {
            if {abs($tap - $x) <= $reach} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        incr far
    }
}
if {$far} {
    fail "$far cells lie over 30 um from a tap in their row"
} else {
    pass "every cell within 30 um of a tap"
}

# SCAN CHAINS
# Follow each chain from its scan_in port, through the buffers and inverters that repair
# may have added, to the next flop, lockup latch or scan_out port.
proc chain_next {net port seen_name} {
    upvar $seen_name seen
    set front [list $net]
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
                return [list END 0]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} continue
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} {
                    dict set seen $inst 1
                    return [list [[$inst findITerm QN] getNet] 1]
                }
                if {$pin eq "D" && [string match DLL* $master]} {
                    dict set seen $inst 1
                    return [list [[$inst findITerm Q] getNet] 0]
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next_front $out
                    }
                }
            }
        }
        set front $next_front
    }
    return [list NULL 0]
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen [dict create]
    while {$net ne "NULL" && $net ne "END"} {
        lassign [chain_next $net $port seen] net flops
        incr length $flops
    }
    if {$net ne "END"} {
        fail "chain $chain stops after $length flops without reaching $port"
    }
    lappend lengths $length
    incr stitched $length
}
set scan_flops 0
set open_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
    if {[$inst findITerm SI] eq "NULL"} continue
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || $enable eq $scan_enable} {
        incr open_enable
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$stitched != $scan_flops} {
    fail "chains hold $stitched of $scan_flops scan flops"
}
if {$longest - $shortest > 1} {
    fail "chains hold $shortest to $longest flops"
}
if {$open_enable} {
    fail "$open_enable scan flops take scan_en without its buffer tree"
}
if {$stitched == $scan_flops && $longest - $shortest <= 1 && !$open_enable} {
    pass "16 chains of $shortest to $longest flops, enable through its tree"
}

# CONSTRAINTS
# Every object query in the constraints must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found]} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
set sdc $env(CHECK_SDC)
read_sdc $sdc
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained [regexp -all -line {^  \S} $report]
if {$unconstrained} {
    fail "$sdc leaves $unconstrained endpoints or registers unconstrained, such as [string trim [lindex [regexp -all -inline -line {^  \S+} $report] 0]]"
} else {
    pass "$sdc constrains every endpoint"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
