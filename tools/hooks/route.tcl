# repair on extracted wires once routed, with the router and extraction run again
close_reachable_ends
set design_args {}
if {[info exists ::route_slew_margin]} { set design_args [list -slew_margin $::route_slew_margin] }
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -design_args $design_args \
    -route_args [list -output_drc $::build_dir/5_route.drc.rpt]
