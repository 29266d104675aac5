# TIMING MODEL OF ONE CORNER
# One corner a session: with several loaded, the fast model took the slow clock-to-output.
set_thread_count $::env(VIEWS_THREADS)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_clock_latency -digits 1
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEWS_LIB)
