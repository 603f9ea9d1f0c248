set corners {slow fast}
source flow/common/setup.tcl
source flow/$level/clock_report.tcl
read_stage 3_place

# one tree for the tiles and the top's registers
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
detailed_placement

# port delays against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures 4_cts_tree
report_clock_branches 4_cts_tree

# setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Shift paths (QN to SI) are timed only with scan_en free, so their hold is repaired
# with the functional case analysis lifted for the one step.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup taken by the hold buffers, without removing them
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

run_hook cts
estimate_parasitics -placement
write_stage 4_cts
report_stage 4_cts
report_clock_figures 4_cts
report_clock_branches 4_cts
