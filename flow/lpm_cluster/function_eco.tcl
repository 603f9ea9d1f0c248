set corners {slow fast}
source flow/common/setup.tcl
read_stage 5_release
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cut resistances, as in the detailed route
set tech [ord::get_db_tech]
foreach {-> cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} \
        [read [open $platform/setRC.tcl]]] {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}

proc worst_slacks {} {
    set slacks {}
    foreach corner $::corners {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
            lappend slacks [format %.1f [get_property $path slack]]
        }
    }
    return $slacks
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# the released database before the edits
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
set released $placed
set net_members {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set net_members [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# the patch: new cells, rewired register inputs and the cells left without loads
source $build_dir/patch.tcl
set empty 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "function eco: [llength $eco_function_cells] cells added, $eco_function_removed removed, $empty empty nets removed"

# New cells start at the mean of the placed cells that they share nets
# with, the driver of each input net and the loads of each output net,
# twice over, so that a chain of new cells settles between its ends.
proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            if {!$output && ![$other isOutputSignal]} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 2} {incr round} {
    foreach name $eco_function_cells {
        set inst [$block findInst $name]
        set centre [pin_centre $inst]
        if {$centre eq {}} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
# A new register takes the clock leaf of the nearest released register that
# has the same clock root, so that the tree stays as it was built.
# It then joins that register's scan chain just ahead of it, as the scan
# flip-flop that the released registers use.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
dict for {name references} $eco_function_registers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach reference $references {
        set other [$block findInst $reference]
        if {$other eq "NULL"} continue
        set si [$other findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    puts "function eco: $name clocked from the leaf of [$best getName], [expr {$best_distance / 1000.0}] um away"

    # The name takes escaped brackets like the released registers' names;
    # with plain ones the DEF's pins did not match the netlist, and sign-off's
    # extraction left the register's nets unannotated (run top_eco_timing_1).
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    set inst [odb::dbInst_create $block $scan_master $escaped]
    lset eco_function_cells [lsearch -exact $eco_function_cells $name] $escaped
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set next_si [$best findITerm SI]
    set chain_net [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $chain_net
    $next_si connect [dict get $nets QN]
    puts "function eco: $name stitched into the scan chain ahead of [$best getName]"
}

foreach name $eco_function_cells {
    if {![[$block findInst $name] isPlaced]} {
        puts "function eco: FAIL, $name shares no net with a placed cell"
        exit 1
    }
}

# Only new cells move. The released cells are locked for the legalization
# and given their own status back after it.
proc legalize_new {} {
    # Repair can shift a released neighbour of a buffer that it inserts (one
    # cell by a site in run top_eco_8): every released cell goes back first.
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} continue
        set location [lindex [dict get $::released $name] 1]
        if {[$inst getLocation] ne $location} {
            puts "function eco: [$inst getName] set back from [$inst getLocation] to $location"
            $inst setLocation {*}$location
        }
    }
    # Only released cells are locked. A new cell that repair upsized may
    # overlap a released neighbour set back above, and must make way.
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} continue
        set status [$inst getPlacementStatus]
        if {$status ni {LOCKED FIRM COVER}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement
}

# wires of every net whose pins changed or moved, routed again
proc route_changed {round} {
    set touched 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set changed [expr {![dict exists $::net_members $name] || [dict get $::net_members $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $::placed $inst_name]} { set changed 1; break }
                lassign [dict get $::placed $inst_name] master location
                if {[$inst getMaster] ne $master || [$inst getLocation] ne $location} { set changed 1; break }
            }
        }
        if {$changed} {
            incr touched
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts "function eco: round $round, $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/5_4_function.drc.rpt
}

proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/5_4_function.spef
    read_spef $::build_dir/5_4_function.spef
}

# worst paths through the new cells at each corner
proc report_new_paths {round} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $::eco_function_cells]]
    foreach corner $::corners {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -through $pins -group_path_count 3]
            foreach path $paths {
                puts [format "function eco: round %d %s %s %.1f ps from %s to %s" $round $corner $side \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    report_checks -path_delay max -corner slow -through $pins -format full_clock_expanded -digits 1
}

legalize_new
route_changed 1
extract_routed
puts [format "function eco: round 1, setup slow %s hold slow %s setup fast %s hold fast %s" {*}[worst_slacks]]
report_new_paths 1

# With both corners in one session the port budgets count from a mean clock
# arrival that mixes them, which showed result_data 394 ps short of setup and
# rst_n 436 ps short of hold on paths that the ECO does not touch (the per-mode
# timing of the final stage, one corner a session, has them met). Ports are
# therefore left out of this session's repair; the ECO changes no port path.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# Repair sizes only new cells. The released cells are held, so that their
# places and sizes stay frozen, but their nets may take buffers: the new
# logic reads released nets (a queue's occupancy, for one) from across the
# hub, and its load made an untouched path from occupied[0] to the crossbar
# 109 ps short in run top_eco_7 until a buffer takes it off the net.
set held_cells [dict keys $placed]
proc repair_new {round} {
    foreach inst [$::block getInsts] {
        dict set ::placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set ::net_members [$net getName] [net_pins $net]
    }
    set_dont_touch [get_cells -quiet $::held_cells]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -skip_pin_swap
    repair_timing -hold -hold_margin $::route_hold_margin
    unset_dont_touch [get_cells -quiet $::held_cells]
    legalize_new
    route_changed $round
    extract_routed
    puts [format "function eco: round $round, setup slow %s hold slow %s setup fast %s hold fast %s" {*}[worst_slacks]]
    report_new_paths $round
}
repair_new 2

# What repair left is mended by threshold alone: cells on the failing paths
# take the SLVT flavour of their master, which has the
# same footprint and pins, so no cell moves and no wire changes.
proc failing_cells {} {
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max -0.0 -format full -digits 1
    }
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)_ASAP7_75t_(R|L)\)} $line -> name]} {
            if {[lsearch -exact $names $name] < 0} { lappend names $name }
        }
    }
    return $names
}
set swapped 0
for {set round 0} {$round < 8} {incr round} {
    set names [failing_cells]
    if {![llength $names]} break
    foreach name $names {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {$inst eq "NULL"} { set inst [$block findInst $name] }
        if {$inst eq "NULL"} continue
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} continue
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
}
puts "function eco: $swapped cells on failing paths swapped to SLVT"
puts [format "function eco: after the swaps, setup slow %s hold slow %s setup fast %s hold fast %s" {*}[worst_slacks]]

# a last repair on the swapped paths, then antennas and fill
repair_new 3

set antennas [check_antennas]
if {[string is integer -strict $antennas] && $antennas > 0} {
    repair_antennas
    detailed_route -output_drc $build_dir/5_4_function.drc.rpt
    check_antennas
}

filler_placement $fill_cells
global_connect
check_placement

write_stage 5_4_function
