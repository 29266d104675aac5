# SHIFT MODE
# In shift mode both clocks come in phase from the tester, so the bridge's crossings
# are timed for hold there alone. The mode gets scenes at both corners beside the
# functional ones, and commands go back to the functional mode. Shift setup has a
# 10 ns period and needs no repair.
proc add_shift_mode {} {
    set_mode func
    set ::clock_tree_built 1
    read_sdc $::env(STAGE_SDC_FILE)
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}
