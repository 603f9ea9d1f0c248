set corners {slow fast}
source flow/common/setup.tcl
read_stage 5_1_grt
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# The guides of the global route stage are kept in the database. They are
# made again only where the database was written without them.
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { set guided 1; break }
}
if {!$guided} {
    set_global_routing_layer_adjustment $route_layer_range $route_adjustment
    global_route -congestion_iterations 50
}
estimate_parasitics -global_routing

# antennas and detailed route
# A single call left some 10,300 shorts on M7 over the lower northwest tiles,
# where the upper tiles' ports run, and its rounds stopped gaining after the
# second. A call that ends after one round clears them in its closing step, so
# the route is made in two calls, the second going on from the first's wires.
repair_antennas
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_end_iter 1
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_end_iter 64
check_antennas

# The cuts take the platform's via resistances, as in sign-off's extraction.
# The router's own extraction already gave vias these values (no slew moved
# by more than 0.001 ps on run top_route_9), so this only keeps the two
# technologies alike.
set tech [ord::get_db_tech]
foreach {-> cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} \
        [read [open $platform/setRC.tcl]]] {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}

# Case analysis holds scan_en in the functional mode, where the slews of its tree
# go unchecked, and sign-off found its scan enables at 420 ps against 320. They
# are repaired on the extracted wires against the shift mode's constraints,
# ahead of the functional repair. That repair comes last because slew buffers
# put in for shift went onto crossbar paths and cost them 90 ps in func.
# Reading an SDC keeps the case analysis of the one before, so it is lifted and
# set again by hand.
read_sdc constraints/$level.shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
run_hook route_shift
read_sdc constraints/$level.func.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

run_hook route

# Fill goes in once the wires stand, so that repairs on the routed top still find room.
filler_placement $fill_cells
check_placement

write_stage 5_route
