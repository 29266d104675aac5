set ::scan_chains 16
set ::scan_lockup DLLx1_ASAP7_75t_L

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# SWAP
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
            set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
            set nets [dict create]
            foreach pin {D CLK QN} {
                dict set nets $pin [pin_net $inst $pin]
            }
            odb::dbInst_destroy $inst
            set scan [odb::dbInst_create $block $twin $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$scan findITerm $pin] connect $net
                }
            }
            [$scan findITerm SE] connect $enable
            incr swapped
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] && ![string match ICG* $master]} {
            lappend refused "$name ($master)"
        }
    }
    if {[llength $refused]} {
        error "scan: no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# CLOCK DOMAINS
# The port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A first synchronizer stage takes its data from a port or from a flop of another clock,
# seen through buffers and inverters (a reset synchronizer's first stage sits behind the
# inverter of its port)
proc first_stage {inst root} {
    set net [pin_net $inst D]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set through "NULL"
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set source [$other getInst]
            if {[$source findITerm SI] ne "NULL"} {
                return [expr {[clock_root [$source findITerm CLK]] ne $root}]
            }
            if {[regexp {^(INV|BUF|HB)} [[$source getMaster] getName]]} {
                set through [$source findITerm A]
            }
        }
        if {$through eq "NULL"} {
            return 0
        }
        set net [$through getNet]
    }
    return 0
}

# A flop may end a chain or a chain's run of one clock if it is no first synchronizer stage
# and, at the chain's end, drives no port
proc may_end {flop root tail} {
    if {[first_stage $flop $root]} {
        return 0
    }
    if {$tail} {
        set net [pin_net $flop QN]
        return [expr {$net eq "NULL" || ![llength [$net getBTerms]]}]
    }
    return 1
}

# Move the last flop that may end a run to the run's end
proc settle_end {run root tail} {
    for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end [lindex $run $index] $root $tail]} {
            set flop [lindex $run $index]
            return [concat [lreplace $run $index $index] [list $flop]]
        }
    }
    error "scan: no flop of $root may end a run of [llength $run]"
}

# STITCH
# Flops in serpentine order through a box: bands of 10 um, alternating direction
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int([um $y] / 10.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Split by x into columns and each column by y into rows of equal count
proc partition {flops columns rows} {
    set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
    set count [llength $by_x]
    set parts {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
        set by_y [lsort -integer -index 0 [lmap flop $strip {list [lindex [$flop getLocation] 1] $flop}]]
        set strip_count [llength $by_y]
        for {set row 0} {$row < $rows} {incr row} {
            set first [expr {$row * $strip_count / $rows}]
            set last [expr {($row + 1) * $strip_count / $rows - 1}]
            lappend parts [lmap entry [lrange $by_y $first $last] {lindex $entry 1}]
        }
    }
    return $parts
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Free a scan output of the constant that the netlist drives it with
proc free_scan_out {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return $bterm
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    $bterm disconnect
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $bterm
}

proc scan_stitch {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan: [$inst getName] is already stitched"
        }
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan: no clock port reaches [$inst getName]"
        }
        dict set domain $inst $root
        lappend flops $inst
    }
    set total [llength $flops]
    if {$total < $::scan_chains} {
        error "scan: only $total scan flops"
    }

    set lockups 0
    set chain 0
    foreach part [partition $flops 4 [expr {$::scan_chains / 4}]] {
        # Flops of the less common clock lead the chain, so that it crosses clocks once
        set order [serpentine $part]
        set counts [dict create]
        foreach flop $order {
            dict incr counts [dict get $domain $flop]
        }
        set roots [lsort -command [list apply {{counts a b} {expr {[dict get $counts $a] - [dict get $counts $b]}}} $counts] [dict keys $counts]]
        # No run of one clock ends on a synchronizer's first stage, and the chain's last
        # flop drives no port either
        set ordered {}
        foreach root $roots {
            set run {}
            foreach flop $order {
                if {[dict get $domain $flop] eq $root} {
                    lappend run $flop
                }
            }
            set ordered [concat $ordered [settle_end $run $root [expr {$root eq [lindex $roots end]}]]]
        }

        set source [port_net "scan_in\[$chain\]"]
        set previous ""
        foreach flop $ordered {
            if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $flop]} {
                # Lockup latch on the launching clock, open while that clock is low
                set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup] "scan_lockup_$lockups"]
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [pin_net $previous CLK]
                set source [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
                [$latch findITerm Q] connect $source
                incr lockups
            }
            connect_pin $flop SI $source
            set source [pin_net $flop QN]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_q_[$flop getId]"]
                [$flop findITerm QN] connect $source
            }
            set previous $flop
        }
        set bterm [free_scan_out "scan_out\[$chain\]"]
        $bterm connect $source
        puts "scan: chain $chain holds [llength $ordered] flops"
        incr chain
    }
    global_connect
    puts "scan: $total flops in $chain chains, $lockups lockup latches"
}

# SCAN CONTROL TREES
# A scan control reaches its loads through its own tree: a root buffer, a buffer for each
# region of the die, and a leaf buffer for each group of about 32 loads. Both controls are
# held constant by case analysis in every mode, so the repairs leave their nets alone.
proc scan_control_tree {name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port [port_net $name]
    set loads [lmap iterm [$port getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
    set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
    set root_master [$db findMaster BUFx12f_ASAP7_75t_L]

    set pins [dict create]
    foreach iterm $loads {
        dict lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
    }
    set insts [dict keys $pins]
    set leaf_count [expr {max(16, ([llength $insts] + 31) / 32)}]
    set columns [expr {int(ceil(sqrt($leaf_count / 1.5)))}]
    set rows [expr {int(ceil(double($leaf_count) / $columns))}]
    set groups [partition $insts $columns $rows]

    set root [odb::dbInst_create $block $root_master ${name}_root]
    [$root findITerm A] connect $port
    set trunk [odb::dbNet_create $block ${name}_trunk]
    [$root findITerm Y] connect $trunk

    set leaves {}
    set index 0
    foreach group $groups {
        if {![llength $group]} continue
        set leaf [odb::dbInst_create $block $leaf_master "${name}_leaf_$index"]
        set net [odb::dbNet_create $block "${name}_leaf_${index}_y"]
        [$leaf findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            foreach pin [dict get $pins $inst] {
                connect_pin $inst $pin $net
            }
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        lappend leaves $leaf
        incr index
    }

    set branch_index 0
    foreach group [partition $leaves 4 4] {
        if {![llength $group]} continue
        set branch [odb::dbInst_create $block $branch_master "${name}_branch_$branch_index"]
        set net [odb::dbNet_create $block "${name}_branch_${branch_index}_y"]
        [$branch findITerm A] connect $trunk
        [$branch findITerm Y] connect $net
        lassign [[lindex $group 0] getLocation] x y
        $branch setLocation $x $y
        $branch setPlacementStatus PLACED
        foreach leaf $group {
            [$leaf findITerm A] connect $net
        }
        incr branch_index
    }
    lassign [[lindex $leaves 0] getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    # The timing steps see a constant enable and would take the tree apart.
    foreach inst [concat [list $root] $leaves] {
        set_dont_touch [$inst getName]
    }
    for {set branch 0} {$branch < $branch_index} {incr branch} {
        set_dont_touch "${name}_branch_$branch"
    }
    global_connect
    puts "scan: $name tree of 1 root, $branch_index branches and [llength $leaves] leaves for [llength $loads] loads"
}

# REGROUP
# Placement moves the flops after the trees are built, so a leaf's loads drift apart
# (after timing-driven placement half the scan_en leaves spanned over 20 um and the widest
# over 200 um, and sign-off read 333 ps of slew at the far loads). After detailed
# placement the loads are grouped again by their places, in the builder's grid, each
# group wider than the limit (half-perimeter in um) is split, and every leaf moves to the
# centre of its group. A split-off group gets a new leaf beside the nearest old one's
# input net.
proc group_span {group} {
    set xs [lmap inst $group {lindex [$inst getLocation] 0}]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [um $w] [um $h]]
}

proc split_wide {group limit} {
    lassign [group_span $group] w h
    if {$w + $h <= $limit || [llength $group] < 2} {
        return [list $group]
    }
    set axis [expr {$w >= $h ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $group {list [lindex [$inst getLocation] $axis] $inst}]] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_wide [lrange $sorted $half end] $limit]]
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc scan_control_regroup {name limit} {
    set block [ord::get_db_block]
    set leaves {}
    for {set index 0} {[set leaf [$block findInst "${name}_leaf_$index"]] ne "NULL"} {incr index} {
        lappend leaves $leaf
    }
    if {![llength $leaves]} {
        error "scan: no $name tree to regroup"
    }
    set pins [dict create]
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            dict lappend pins $inst [[$iterm getMTerm] getName]
        }
    }
    set insts [dict keys $pins]
    set leaf_count [expr {max(16, ([llength $insts] + 31) / 32)}]
    set columns [expr {int(ceil(sqrt($leaf_count / 1.5)))}]
    set rows [expr {int(ceil(double($leaf_count) / $columns))}]
    set groups [lmap group [partition $insts $columns $rows] {expr {[llength $group] ? $group : [continue]}}]
    if {[llength $groups] != [llength $leaves]} {
        error "scan: $name has [llength $leaves] leaves for [llength $groups] groups"
    }

    # Each leaf keeps its grid cell; split-off parts get new leaves
    set assigned {}
    set added 0
    foreach group $groups leaf $leaves {
        set parts [split_wide $group $limit]
        lappend assigned [list $leaf [lindex $parts 0]]
        foreach part [lrange $parts 1 end] {
            lassign [group_centre $part] cx cy
            set nearest ""
            set best ""
            foreach other $leaves {
                lassign [$other getLocation] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $other
                }
            }
            set new [odb::dbInst_create $block [$leaf getMaster] "${name}_leaf_[expr {[llength $leaves] + $added}]"]
            [$new findITerm A] connect [[$nearest findITerm A] getNet]
            [$new findITerm Y] connect [odb::dbNet_create $block "[$new getName]_y"]
            set_dont_touch [$new getName]
            lappend assigned [list $new $part]
            incr added
        }
    }

    set widest 0
    foreach entry $assigned {
        lassign $entry leaf group
        set net [[$leaf findITerm Y] getNet]
        foreach inst $group {
            foreach pin [dict get $pins $inst] {
                connect_pin $inst $pin $net
            }
        }
        lassign [group_centre $group] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lassign [group_span $group] w h
        set widest [expr {max($widest, $w + $h)}]
    }
    global_connect
    puts [format "scan: %s regrouped, %d leaves (%d added), widest group %.1f um" $name [llength $assigned] $added $widest]
}
