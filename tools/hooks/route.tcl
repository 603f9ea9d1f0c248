# repair on extracted wires once routed, with the router and extraction run again
close_reachable_ends
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -output_drc $::build_dir/5_route.drc.rpt]
