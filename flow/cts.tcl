# CLOCK WIRES
# The tree's wires run on M4 to M7, so they are estimated as M5 in place of the
# platform's clock value, which is close to M2.
set_wire_rc -clock -layer M5
