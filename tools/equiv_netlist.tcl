read_db $::env(EQUIV_DB)

# PORTS LEFT OUT OF THE COMPARISON
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(EQUIV_REMOVED_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "equivalence netlist: no port matches $::env(EQUIV_REMOVED_PORTS)"
}
puts "equivalence netlist: $removed port bits left out"

# NETLIST WITHOUT PHYSICAL CELLS
write_verilog -remove_cells $::env(EQUIV_PHYSICAL_CELLS) $::env(EQUIV_NETLIST)
