source $::env(FLOW_DIR)/geometry.tcl
floorplan_geometry
global fp

# SLOTS
# Each pair lists its slots south to north, west column first
proc pair_slots {} {
    set slots {}
    foreach side {west east} {
        foreach half {south north} {
            foreach slot {0 1 2} {
                lappend slots [list $side $half $slot]
            }
        }
    }
    return $slots
}

proc touches_corridor {slot} {
    lassign $slot side half level
    return [expr {$level == 2}]
}

proc place_sram {inst pair slot} {
    global fp
    lassign $slot side half level
    set x $fp(col,$pair,$side)
    set y $fp(row,$half,$level)
    # West columns are mirrored so that both columns of a pair face their channel
    set orientation [expr {$side eq "west" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# SRAMS BY ROLE
set walker_srams {}
set banks [dict create]
foreach inst [find_srams] {
    set name [$inst getName]
    if {[string match u_walker* $name]} {
        lappend walker_srams $inst
    } elseif {[string match u_stage_buffer* $name]} {
        set bank [bank_number $name]
        if {[dict exists $banks $bank]} {
            error "macros: bank $bank found twice, in [[dict get $banks $bank] getName] and $name"
        }
        dict set banks $bank $inst
    } else {
        error "macros: $name belongs to no known unit"
    }
}
if {[llength $walker_srams] != 4 || [dict size $banks] != 32} {
    error "macros: expected 4 walker SRAMs and 32 banks, found [llength $walker_srams] and [dict size $banks]"
}

# PLACEMENT
set walker_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $walker_srams]
foreach pair {0 1 2} {
    set pair_banks {}
    foreach word [lindex $::channel_words $pair] {
        foreach bank [lsort -integer [dict keys $banks]] {
            if {$bank % 8 == $word} {
                lappend pair_banks [dict get $banks $bank]
            }
        }
    }
    foreach slot [pair_slots] {
        if {$pair == 1 && [touches_corridor $slot]} {
            set walker_srams [lassign $walker_srams inst]
        } else {
            set pair_banks [lassign $pair_banks inst]
        }
        place_sram $inst $pair $slot
    }
    if {[llength $pair_banks]} {
        error "macros: pair $pair has no slot left for [llength $pair_banks] banks"
    }
}

# KEEP-OUTS
# Cells stay out of the seams where the backs of two pairs meet.
set block [ord::get_db_block]
foreach pair {0 1} {
    set seam_x0 [expr {$fp(pair_x1,$pair) - 0.5}]
    set seam_x1 [expr {$fp(col,[expr {$pair + 1}],west) + 0.5}]
    foreach half {south north} {
        if {$half eq "south"} {
            set y0 $fp(y0)
            set y1 [lindex $fp(corridor) 0]
        } else {
            set y0 [lindex $fp(corridor) 1]
            set y1 $fp(y1)
        }
        odb::dbBlockage_create $block [dbu $seam_x0] [dbu $y0] [dbu $seam_x1] [dbu $y1]
    }
}
