set corners {slow fast}
source flow/common/setup.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# global route, then repair on its wires
set_global_routing_layer_adjustment $route_layer_range $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_figures 5_route_global

# antennas and detailed route
repair_antennas
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_end_iter 64
check_antennas
run_hook route

# Fill goes in once the wires stand, so that repairs on the routed tile still find room.
filler_placement $fill_cells
check_placement

write_stage 5_route
