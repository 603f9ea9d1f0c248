set corners {slow fast}
source flow/common/setup.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# global route, then repair on its wires
set_global_routing_layer_adjustment $route_layer_range $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_clock_figures 5_1_grt_tree
run_hook global_route
run_level_step edge_clock
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# scan_en is held by case analysis in the functional mode, so its tree to the
# scan enables is timed and repaired against the shift mode's constraints
read_sdc constraints/$level.shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# setup taken by the hold buffers, without removing them
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# routes of the repaired nets
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_figures 5_1_grt

write_stage 5_1_grt
report_stage 5_1_grt
