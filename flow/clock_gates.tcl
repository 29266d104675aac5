# CLOCK GATE COPIES
# A gate whose registers lie further apart than the span gets a copy of its own for each group
# of them, so that no branch behind a gate has to cross the die from one gate cell. The tree is
# balanced to its latest branch, and the widest gated groups set it.

proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
}

proc sink_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves a group across its longer side until each part fits the span or is as small as allowed
proc gate_groups {sinks span least} {
    lassign [sink_span $sinks] width height
    if {$width + $height <= $span || [llength $sinks] < 2 * $least} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [gate_groups [lrange $sorted 0 $half-1] $span $least] [gate_groups [lrange $sorted $half end] $span $least]
}

proc sink_centre {sinks} {
    set count [llength $sinks]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]] / $count)}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]] / $count)}]
    list $x $y
}

proc place_at_centre {inst sinks} {
    lassign [sink_centre $sinks] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ENABLE REACH
# The tree clocks a gate ahead of the registers that launch its enable, and a gate's enable has
# to reach every copy. On layout N's routed copies an enable's slack at its gate's placed
# position came out 110 to 130 ps below its slack before the tree, and 0.4 to 0.6 ps lower again
# for each um that a copy lay further away. A gate with a group beyond the distance that its
# enable's slack allows at the least of these figures stays single. Pulling a copy back towards
# the gate does not help, because the tree then clocks the copy earlier by what the longer
# branch behind it takes.
proc enable_reach {gate reserve rate} {
    set name [string map {\\ \\\\ \[ \\\[ \] \\\]} [$gate getName]]
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return Inf
    }
    expr {max(0.0, ($slack - $reserve) / $rate)}
}

proc point_distance {point origin} {
    lassign $point x y
    lassign $origin origin_x origin_y
    um [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
}

proc split_clock_gates {span least reserve rate} {
    set block [ord::get_db_block]
    set span_dbu [dbu $span]
    set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    estimate_parasitics -placement
    set reaches [lmap gate $gates {enable_reach $gate $reserve $rate}]
    set split 0
    set copies 0
    set single 0
    foreach gate $gates reach $reaches {
        set gated [[$gate findITerm GCLK] getNet]
        set groups [gate_groups [gate_sinks $gated] $span_dbu $least]
        if {[llength $groups] == 1} continue
        set box [$gate getBBox]
        set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set farthest [tcl::mathfunc::max {*}[lmap group $groups {point_distance [sink_centre $group] $origin}]]
        if {$farthest > $reach} {
            incr single
            continue
        }
        incr split
        place_at_centre $gate [lindex $groups 0]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at_centre $copy $group
            incr copies
        }
    }
    puts [format "clock gates: %d of %d over %.0f um split, %d copies added, %d left single because their enables would not reach every copy" \
        $split [llength $gates] $span $copies $single]
}
