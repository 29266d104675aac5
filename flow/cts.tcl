# CLOCK WIRES
# The tree's wires run on M4 to M7, so they are estimated as M5 in place of the
# platform's clock value, which is close to M2.
set_wire_rc -clock -layer M5

# CLOCK GATE COPIES
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
split_clock_gates $::env(CLOCK_GATE_SPAN) $::env(CLOCK_GATE_LEAST) $::env(CLOCK_GATE_ENABLE_RESERVE) \
    $::env(CLOCK_GATE_ENABLE_RATE)
detailed_placement
