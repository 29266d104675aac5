# HOLD CELLS
# Hold repair pads with the kit's largest hold buffers, which give two to three times the
# delay of a BUFx2 for their area at FF (HB4xp67: 28.5 ps at the lightest load, for
# 0.102 um2). The platform's list of cells not to use bars them with every other xp cell,
# so each hold repair frees them for its own run. Offered all four, the repair strung
# HB1xp67 cells of 10 ps (8,359 of 15,254 hold cells on layout L), so the smallest cells,
# HB1, HB2 and the small buffers, are barred while it runs.
proc repair_hold {margin} {
    set cells [get_lib_cells {*/HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    set small [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
    unset_dont_use $cells
    set_dont_use $small
    repair_timing -hold -hold_margin $margin -verbose
    set_dont_use $cells
    unset_dont_use $small
}
