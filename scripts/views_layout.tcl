# HAND-OFF VIEWS FROM THE LAYOUT
set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set stem $::env(VIEWS_DIR)/[$block getName]

# NETLISTS
# The plain netlist leaves out taps, fill and decaps, which have no function; the one with
# supplies keeps every instance, for the parent's LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $::env(VIEWS_PHYSICAL_CELLS) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
                break
            }
        }
    }
}
if {![llength $physical]} {
    error "views: no master matches $::env(VIEWS_PHYSICAL_CELLS)"
}
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# SUPPLY PINS ON M8
# The grid makes pins of the M9 straps only. The parent's M8 straps meet the block's M8
# straps at the east and west edges, so the abstract also gives those as pins. The pins
# are added in this session only and never saved.
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        error "views: no supply port $name"
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    puts "views: $name gets $count M8 pins"
    if {!$count} {
        error "views: $name has no M8 strap"
    }
}

# ABSTRACT
# The shapes are written as they are, grown to merge; the abstract script then closes
# M1 to M7 over the whole outline.
write_abstract_lef $::env(VIEWS_DIR)/work/abstract_shapes.lef
