set corners {slow fast}
source flow/common/setup.tcl
read_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The memories are clocked from their own tap ahead of the register tree, so their clock
# pins leave the tree builder's view and are joined again once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_clocks $inst
    [$inst findITerm clk] disconnect
}

set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]

# bank clock tap
# Each lane's pair of macros goes back on the clock port's net behind a buffer of its
# own beside the pair, and the four share a root buffer at the clock pin. That is two
# levels against the register tree's three or four.
set port_net [[$block findBTerm clk] getNet]
foreach inst $macro_clocks {
    [$inst findITerm clk] connect $port_net
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict lappend lane_pins $lane [$inst findITerm clk]
}

# The tap buffers switch at the full clock rate into long wires. At the end of a rail
# cut by a macro halo only the thin M1 and M2 rails would feed them, and the drop there
# broke the tile's IR limit, so each one is put on an M5 strap.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
set halo [expr {round($macro_halo * $dbu)}]
set tap_cells {}
dict for {lane pins} $lane_pins {
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set macro_box [[[lindex $pins 0] getInst] getBBox]
    set outward [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set edge [expr {$outward > 0 ? [$macro_box xMax] + $halo : [$macro_box xMin] - $halo}]
    set beyond [lmap x $straps { if {($x - $edge) * $outward > 0} { list [expr {abs($x - $edge)}] $x } else continue }]
    set tap_x [lindex [lsort -integer -index 0 $beyond] 0 1]
    set names [lmap pin $pins { string cat [[$pin getInst] getName] /clk }]
    lappend tap_cells [insert_buffer -load_pins [get_pins $names] -buffer_cell $bank_tap_buffer \
        -location [list [expr {double($tap_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name bank_clock_lane$lane -net_name bank_clock_lane$lane]
}

# A root buffer at the clock pin takes the long wires to the four lanes off the port's
# net, which would otherwise slow the register tree's root and its edge.
set port_box [[$block findBTerm clk] getBBox]
set root_location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 1.0}]]
set lane_inputs [get_pins -of_objects [get_cells [lmap cell $tap_cells { get_full_name $cell }]] -filter "direction == input"]
lappend tap_cells [insert_buffer -load_pins $lane_inputs -buffer_cell $bank_tap_root \
    -location $root_location -buffer_name bank_clock_root -net_name bank_clock]
set_dont_touch $tap_cells
detailed_placement

# port delays against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures 4_cts_tree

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

# setup taken by the hold buffers on the port paths, without removing them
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
