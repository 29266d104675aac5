# Routed-timing repair of the layout tool (laypnr's repair_routed_timing): extraction,
# setup and hold repair, incremental detailed routing and extraction again, with bad
# rounds undone. Sourced by the routed-layout ECO hook of the flow.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_FLOOR) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
