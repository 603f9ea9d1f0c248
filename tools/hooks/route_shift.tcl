# limits on the extracted wires in the shift mode, with no hold repair
repair_routed_timing -skip_hold -setup_margin 2 \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args [list -slew_margin 10] \
    -route_args [list -output_drc $::build_dir/5_route.drc.rpt]
