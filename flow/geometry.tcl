# FLOORPLAN GEOMETRY
# Every hook rebuilds the same boxes from the core outline and the settings in config.mk.
set ::sram_master fakeram_256x64
set ::sram_width 16.72
set ::sram_height 42.0

# Stacked SRAMs stand two M4 pitches apart, and pair backs 0.04 um or more apart. Each SRAM
# blocks the whole of M4, and a wide M4 shape needs 0.072 um to its neighbour.
set ::sram_stack_gap 0.096
set ::sram_back_gap 0.04
set ::site_width 0.054

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_site {x} {
    return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}

# Settings from config.mk, for scripts that run outside the flow
proc floorplan_settings {} {
    set config [open $::env(FLOW_DIR)/config.mk]
    set text [read $config]
    close $config
    foreach name {WEST_BAND_WIDTH CHANNEL_WIDTH BRIDGE_HEIGHT} {
        if {![info exists ::env($name)] && [regexp -line "^export $name = (.*)\$" $text -> value]} {
            set ::env($name) [string trim $value]
        }
    }
}

proc floorplan_geometry {} {
    global fp
    floorplan_settings
    set core [[ord::get_db_block] getCoreArea]
    set fp(x0) [um [$core xMin]]
    set fp(y0) [um [$core yMin]]
    set fp(x1) [um [$core xMax]]
    set fp(y1) [um [$core yMax]]
    set die [[ord::get_db_block] getDieArea]
    set fp(die_x1) [um [$die xMax]]
    set fp(die_y1) [um [$die yMax]]

    # West band, then three facing pairs of SRAM columns, then the fill strip
    set fp(band_x1) [expr {$fp(x0) + $::env(WEST_BAND_WIDTH)}]
    set x [snap_site $fp(band_x1)]
    for {set pair 0} {$pair < 3} {incr pair} {
        set fp(col,$pair,west) $x
        set east [snap_site [expr {$x + $::sram_width + $::env(CHANNEL_WIDTH)}]]
        set fp(col,$pair,east) $east
        set fp(channel,$pair) [list [expr {$x + $::sram_width}] $east]
        set x [snap_site [expr {$east + $::sram_width + $::sram_back_gap}]]
        set fp(pair_x1,$pair) [expr {$east + $::sram_width}]
    }
    set fp(farm_x0) $fp(col,0,west)
    set fp(farm_x1) $fp(pair_x1,2)
    if {$fp(farm_x1) > $fp(x1) - 2.0} {
        error "floorplan: the bank farm ends at $fp(farm_x1) um, beyond the core's east edge $fp(x1) um"
    }

    # Three SRAMs flush with each of the south and north core edges
    for {set slot 0} {$slot < 3} {incr slot} {
        set fp(row,south,$slot) [expr {$fp(y0) + $slot * ($::sram_height + $::sram_stack_gap)}]
        set fp(row,north,$slot) [expr {$fp(y1) - ($slot + 1) * $::sram_height - $slot * $::sram_stack_gap}]
    }
    set stack [expr {3 * $::sram_height + 2 * $::sram_stack_gap}]
    set fp(corridor) [list [expr {$fp(y0) + $stack}] [expr {$fp(y1) - $stack}]]
    set corridor_height [expr {[lindex $fp(corridor) 1] - [lindex $fp(corridor) 0]}]
    if {$corridor_height < 45.0} {
        error "floorplan: the corridor is $corridor_height um high, under the 45 um that the crossbar and walker need"
    }
    set fp(mid_y) [expr {($fp(y0) + $fp(y1)) / 2.0}]
}

# Regions by name, each a list of boxes {x0 y0 x1 y1} in um, for reports and checks
proc floorplan_regions {} {
    global fp
    lassign $fp(corridor) corridor_y0 corridor_y1
    set regions [dict create]
    dict set regions west_band [list [list $fp(x0) $fp(y0) $fp(band_x1) $fp(y1)]]
    dict set regions corridor [list [list $fp(farm_x0) $corridor_y0 $fp(x1) $corridor_y1]]
    foreach pair {0 1 2} name {west_channel middle_channel east_channel} {
        lassign $fp(channel,$pair) channel_x0 channel_x1
        dict set regions $name [list [list $channel_x0 $fp(y0) $channel_x1 $corridor_y0] \
            [list $channel_x0 $corridor_y1 $channel_x1 $fp(y1)]]
    }
    dict set regions fill_strip [list [list $fp(farm_x1) $fp(y0) $fp(x1) $corridor_y0] \
        [list $fp(farm_x1) $corridor_y1 $fp(x1) $fp(y1)]]
    return $regions
}

# Fences: instance patterns and the boxes that hold them. The layout tool closes a fence to
# every other cell, repair buffers included, so only the bridge and registers get one.
proc unit_fences {} {
    global fp
    set bridge_y1 [expr {$fp(y0) + $::env(BRIDGE_HEIGHT)}]
    return [dict create bridge [list {u_bridge.* u_regs.* u_core_reset.* u_mgmt_reset.*} \
        [list [list $fp(x0) $fp(y0) $fp(band_x1) $bridge_y1]]]]
}

# Fill words served by each channel
set ::channel_words {{0 1 2} {3 4} {5 6 7}}

proc find_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# Bank number of a stage-buffer SRAM, from the first index in its path
proc bank_number {name} {
    set plain [string map {\\ ""} $name]
    set tail [string range $plain [string first u_stage_buffer $plain] end]
    if {[regexp {\[(\d+)\]} $tail -> number]} {
        return $number
    }
    if {[regexp {(\d+)} $tail -> number]} {
        return [scan $number %d]
    }
    error "floorplan: no bank number in $name"
}
