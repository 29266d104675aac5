# RESOLVED CONSTRAINTS
# Port budgets take their reference register from the final layout at every corner, so
# the written file names that register and sources nothing.
set_thread_count $::env(VIEWS_THREADS)

define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_DB)
foreach corner $::env(VIEWS_CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
