source flow/common/setup.tcl
source flow/common/scan.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first placement, to order the scan chains by location
global_placement -density $place_density
source flow/$level/scan.tcl

# port buffers, once the scan ports are connected
run_level_step direct_paths
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over scan_en, which case analysis holds in the functional mode
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_buffered

global_placement -timing_driven -density $place_density
run_level_step release_fences

# Electrical repair with a fanout limit, so that wide nets get trees. scan_en is under
# case analysis in the functional mode, and plain repair passes over its net, so the
# hook lets the tool repair nets held by case analysis where it can.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
set repair_design_options {}
run_hook repair_design
repair_design {*}$repair_design_options
detailed_placement

# setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

run_hook place
estimate_parasitics -placement
write_stage 3_place
report_stage 3_place
