# REORDER BY CLOCK LEAF
# Placement stitches the chains before the tree is built, so neighbours on a chain sit on
# different leaves or behind different clock gates, and hold repair buffered about one
# link in each (57,506 hold buffers on layout J). Once the tree stands, each run of one
# clock is reordered so that the flops of one leaf follow each other, leaf after nearest
# leaf. A run keeps its first and last flop, so the lockup latches, the synchronizer rule
# at its end and the chain's ports stay as they were.
# Repair may have put a scan input behind buffers or inverters, on the scan link or on the
# flop's functional fan-out, so the trace passes through both.
proc scan_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [[$inst getMaster] getName] eq $::scan_lockup)} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        set inst [$iterm getInst]
        if {$depth < 16 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [scan_next [pin_net $inst Y] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_chain_order {chain} {
    set order {}
    set net [port_net "scan_in\[$chain\]"]
    for {set step 0} {$step < 100000} {incr step} {
        set inst [scan_next $net]
        if {$inst eq ""} {
            return $order
        }
        lappend order $inst
        set net [pin_net $inst [expr {[$inst findITerm SI] ne "NULL" ? "QN" : "Q"}]]
    }
    error "scan: chain $chain does not end"
}

proc nearest_first {insts x y} {
    set sorted {}
    while {[llength $insts]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $insts {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend sorted $inst
        lassign [$inst getLocation] x y
        set insts [lreplace $insts $best $best]
    }
    return $sorted
}

proc reorder_run {run} {
    if {[llength $run] < 4} {
        return $run
    }
    set first [lindex $run 0]
    set last [lindex $run end]
    set leaves [dict create]
    foreach flop [lrange $run 1 end-1] {
        dict lappend leaves [[pin_net $flop CLK] getName] $flop
    }
    set first_leaf [[pin_net $first CLK] getName]
    set last_leaf [[pin_net $last CLK] getName]

    # Leaves in nearest-neighbour order from the first flop, the last flop's leaf last
    set order [list $first]
    lassign [$first getLocation] x y
    if {[dict exists $leaves $first_leaf]} {
        set order [concat $order [nearest_first [dict get $leaves $first_leaf] $x $y]]
        lassign [[lindex $order end] getLocation] x y
        dict unset leaves $first_leaf
    }
    set tail {}
    if {[dict exists $leaves $last_leaf]} {
        set tail [dict get $leaves $last_leaf]
        dict unset leaves $last_leaf
    }
    while {[dict size $leaves]} {
        set best ""
        set best_distance ""
        dict for {leaf flops} $leaves {
            foreach flop $flops {
                lassign [$flop getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best $leaf
                }
            }
        }
        set order [concat $order [nearest_first [dict get $leaves $best] $x $y]]
        lassign [[lindex $order end] getLocation] x y
        dict unset leaves $best
    }
    if {[llength $tail]} {
        lassign [$last getLocation] lx ly
        set order [concat $order [lreverse [nearest_first $tail $lx $ly]]]
    }
    return [concat $order [list $last]]
}

proc leaf_links {sequence} {
    set count 0
    foreach previous [lrange $sequence 0 end-1] flop [lrange $sequence 1 end] {
        if {[[pin_net $previous CLK] getName] ne [[pin_net $flop CLK] getName]} {
            incr count
        }
    }
    return $count
}

proc scan_reorder {} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    set moved 0
    set flops 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set order [scan_chain_order $chain]
        set run {}
        set runs {}
        foreach inst $order {
            if {[$inst findITerm SI] eq "NULL"} {
                lappend runs $run
                set run {}
            } else {
                lappend run $inst
            }
        }
        lappend runs $run
        foreach run $runs {
            incr flops [llength $run]
            incr before [leaf_links $run]
            set sequence [reorder_run $run]
            if {[llength $sequence] != [llength $run] || [lsort $sequence] ne [lsort $run]} {
                error "scan: reorder lost flops on chain $chain"
            }
            incr after [leaf_links $sequence]
            foreach previous [lrange $sequence 0 end-1] flop [lrange $sequence 1 end] {
                set net [pin_net $previous QN]
                if {[pin_net $flop SI] ne $net} {
                    connect_pin $flop SI $net
                    incr moved
                }
            }
        }
    }

    # Buffers and inverters that only fed a moved scan input now drive nothing
    set removed 1
    set idle 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                incr idle
            }
        }
    }
    puts "scan: reordered $flops flops by clock leaf, $moved scan inputs moved, links across leaves $before before and $after after, $idle idle buffers and inverters removed"
}

# SCAN CONTROL LEAVES AFTER THE TREE
# The tree builder moves clock gates, so a scan_mode leaf that fed gates within 30 um
# after placement can reach them 60 by 115 um apart (sign-off read 323 ps of slew at a
# gate's SE on one such layout). After the tree every leaf's loads are split again to the
# limit, each part beyond the first gets a new leaf on the same input net, and every
# leaf moves to the centre of its loads.
proc scan_control_split {name limit} {
    set block [ord::get_db_block]
    set leaves {}
    for {set index 0} {[set leaf [$block findInst "${name}_leaf_$index"]] ne "NULL"} {incr index} {
        lappend leaves $leaf
    }
    if {![llength $leaves]} {
        error "scan: no $name tree to split"
    }
    set next [llength $leaves]
    set added 0
    set widest 0
    foreach leaf $leaves {
        set pins [dict create]
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            dict lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
        }
        if {![dict size $pins]} continue
        set parts [split_wide [dict keys $pins] $limit]
        set assigned [list [list $leaf [lindex $parts 0]]]
        foreach part [lrange $parts 1 end] {
            set new [odb::dbInst_create $block [$leaf getMaster] "${name}_leaf_$next"]
            [$new findITerm A] connect [[$leaf findITerm A] getNet]
            [$new findITerm Y] connect [odb::dbNet_create $block "[$new getName]_y"]
            set_dont_touch [$new getName]
            lappend assigned [list $new $part]
            incr next
            incr added
        }
        foreach entry $assigned {
            lassign $entry driver group
            set net [[$driver findITerm Y] getNet]
            foreach inst $group {
                foreach pin [dict get $pins $inst] {
                    connect_pin $inst $pin $net
                }
            }
            lassign [group_centre $group] x y
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lassign [group_span $group] w h
            set widest [expr {max($widest, $w + $h)}]
        }
    }
    global_connect
    puts [format "scan: %s leaves split after the tree, %d added, widest group %.1f um" $name $added $widest]
}
