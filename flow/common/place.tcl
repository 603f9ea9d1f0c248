source flow/common/setup.tcl
source flow/common/scan.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first placement, to order the scan chains by location
global_placement -density $place_density
source flow/$level/scan.tcl

# port buffers, once the scan ports are connected
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over scan_en, which case analysis holds in the functional mode
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_buffered

global_placement -timing_driven -density $place_density

# Electrical repair with a fanout limit, so that wide nets get trees. scan_en is under
# case analysis in the functional mode, so its port net is named for repair explicitly.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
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
