# RESOLVED CONSTRAINTS
# Port budgets take their reference register from the final layout at every corner, so
# the written file names that register and sources nothing. OpenSTA picks the register:
# it passes no clock edge through a clock gate whose test enable is held high, so in shift
# mode only a register outside the gates can serve as a reference there.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
foreach corner $::env(VIEWS_CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_SDC_OUT)

# Endpoints left unconstrained, for the log
check_setup -unconstrained_endpoints
