# REPAIR ON GLOBAL ROUTES
# The stage's repair takes setup first and then hold with the hold buffers.
source $::env(FLOW_DIR)/hold_repair.tcl
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose {*}$args
    repair_hold $::env(HOLD_SLACK_MARGIN)
}
