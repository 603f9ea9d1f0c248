source flow/common/setup.tcl
source flow/common/scan.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top's long wires run in the band on M4 and M6 and climb on M5 and M7,
# so wires are estimated on those layers rather than the platform's average.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# first placement, to order the scan chains by location
global_placement -density $place_density
source flow/$level/scan.tcl

# Port buffers, once the scan ports are connected. The reset reaches
# key_ready and result_valid through one gate, with 104 ps between the port
# budgets, so those nets get no buffer and the gate can sit at the pins.
set direct_nets [get_nets -of_objects [get_ports {rst_n key_ready result_valid*}]]
set_dont_touch $direct_nets
buffer_ports -inputs -outputs -buffer_cell $port_buffer
unset_dont_touch $direct_nets
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_buffered

global_placement -timing_driven -density $place_density

# The fences shape global placement only. They are removed before repair,
# because a fence keeps out every other cell and the buffers of the long
# wires must sit next to the hub registers that they serve.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

run_hook place
estimate_parasitics -placement
write_stage 3_place
report_stage 3_place
