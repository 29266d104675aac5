set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}

set max_insertion [expr {[info exists env(CHECK_MAX_INSERTION)] ? $env(CHECK_MAX_INSERTION) : 380.0}]
set max_skew [expr {[info exists env(CHECK_MAX_SKEW)] ? $env(CHECK_MAX_SKEW) : 60.0}]

# INPUTS
define_corners slow fast
foreach lib $env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
if {[info exists env(CHECK_EXTRACT)] && $env(CHECK_EXTRACT)} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules {*}$env(CHECK_EXTRACT_ARGS)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Late arrival of a clock's rising edge at a pin, at one corner, or "" if none arrives
proc late_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set pattern [format {\(%s \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $clock]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    if {$rise_late ne "---"} {
        return $rise_late
    }
    if {$fall_late ne "---"} {
        return $fall_late
    }
    return ""
}

# SINKS
# Every flop, latch and SRAM, found in the database, so that a sink the timer
# does not count as a register is missed loudly
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set found 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
            lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [$master isBlock]]
            set found 1
            break
        }
    }
    if {!$found} {
        fail "[$inst getName] has no clock pin"
    }
}
set sram_count [llength [lsearch -all -index 2 $sinks 1]]
puts "sinks: [llength $sinks], of which $sram_count SRAMs"
if {[llength $sinks] == 0} {
    fail "no clock sink found"
}

# INSERTION DELAY AND SKEW
# Latency is the late arrival with its derate, from the clock's source to the sink.
foreach corner {slow fast} {
    set arrivals [dict create]
    set unclocked {}
    foreach sink $sinks {
        lassign $sink name pin_name is_sram
        set pin [get_pins "[string map {\\ \\\\ \[ \\\[ \] \\\]} $name]/$pin_name"]
        set found 0
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            set late [late_arrival $pin $clock_name $corner]
            if {$late ne ""} {
                dict lappend arrivals $clock_name [list $late $name $is_sram]
                set found 1
                break
            }
        }
        if {!$found} {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked]} {
        fail "$corner: no clock reaches [llength $unclocked] sinks, such as [lindex $unclocked 0]"
    }
    dict for {clock entries} $arrivals {
        set sorted [lsort -real -index 0 $entries]
        lassign [lindex $sorted 0] earliest earliest_name
        lassign [lindex $sorted end] latest latest_name
        set skew [expr {$latest - $earliest}]
        set flop_times [lmap entry $entries {expr {[lindex $entry 2] ? [continue] : [lindex $entry 0]}}]
        set sram_times [lmap entry $entries {expr {[lindex $entry 2] ? [lindex $entry 0] : [continue]}}]
        set line [format "%s %s: %d sinks, latency %.1f to %.1f ps, skew %.1f ps" $corner $clock \
            [llength $entries] $earliest $latest $skew]
        if {[llength $sram_times] && [llength $flop_times]} {
            set first_flop [tcl::mathfunc::min {*}$flop_times]
            set first_sram [tcl::mathfunc::min {*}$sram_times]
            append line [format ", SRAMs %.1f to %.1f ps, earliest SRAM %+.1f ps from the earliest flop" \
                $first_sram [tcl::mathfunc::max {*}$sram_times] [expr {$first_sram - $first_flop}]]
        }
        if {$latest > $max_insertion} {
            fail "$line; $latest_name is over the $max_insertion ps insertion limit"
        } elseif {$skew > $max_skew} {
            fail "$line; $earliest_name to $latest_name is over the $max_skew ps skew limit"
        } else {
            pass $line
        }
    }
}

# CLOCK SLEW
# Checked only where the constraints set a limit on clock paths.
set sdc [open $env(CHECK_SDC)]
set text [read $sdc]
close $sdc
set slew_limit ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} "$line " -> value]} {
        set slew_limit $value
    }
}
if {$slew_limit eq ""} {
    puts "clock slew: the constraints set no limit on clock paths, so none is checked"
} else {
    # Every pin on a net of the tree, from the clock ports through buffers, inverters and gates
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_ports -quiet [get_property $clock sources]] {
            lappend queue [[$block findBTerm [get_name $source]] getNet]
        }
    }
    set visited [dict create]
    set tree_pins {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            lappend tree_pins $iterm
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            if {[$master isBlock]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    foreach corner {slow fast} {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach iterm $tree_pins {
            set pin [get_pins "[string map {\\ \\\\ \[ \\\[ \] \\\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
            with_output_to_variable report [list report_slews -scene $corner $pin]
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $report] {
                if {$value > $worst} {
                    set worst $value
                    set worst_pin [get_full_name $pin]
                }
                if {$value > $slew_limit} {
                    incr over
                }
            }
        }
        set line [format "%s clock slew: worst %.1f ps at %s over %d tree pins" $corner $worst $worst_pin [llength $tree_pins]]
        if {$over} {
            fail "$line; $over values over the $slew_limit ps limit"
        } else {
            pass $line
        }
    }
}

if {$failures} {
    puts "clock check: $failures failures"
    exit 1
}
puts "clock check: passed"
