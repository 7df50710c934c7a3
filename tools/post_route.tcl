# repair on extracted parasitics after detailed routing; it routes its changes
# again, keeps a round only where it gains, and leaves its last router
# violations in the stage's report
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] \
    -route_args [list -output_drc $reports/5_route_drc.rpt]
