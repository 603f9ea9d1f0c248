set corners {slow fast}
source flow/common/setup.tcl
read_stage 5_route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cut resistances, as in the detailed route
set tech [ord::get_db_tech]
foreach {-> cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} \
        [read [open $platform/setRC.tcl]]] {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}

proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/5_3_eco.spef
    read_spef $::build_dir/5_3_eco.spef
}

# Reading an SDC keeps the case analysis of the one before, so scan_en is
# held and freed by hand.
proc load_mode {mode} {
    read_sdc constraints/$::level.$mode.sdc
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
    set_propagated_clock [all_clocks]
}

# Pins at the slow corner within the margin of their slew or capacitance
# limit, as {pin kind limit value}.
proc limit_pins {} {
    set margin [expr {1.0 - $::route_slew_margin / 100.0}]
    set found {}
    foreach kind {max_slew max_capacitance} {
        with_output_to_variable text {
            report_check_types -$kind -corner slow -max_count 500 -no_line_splits -digits 6
        }
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> pin limit value slack]} continue
            if {$value > $limit * $margin && [lsearch -index 0 $found $pin] < 0} {
                lappend found [list $pin $kind $limit $value]
            }
        }
    }
    return $found
}

# value of one pin against its limit at the slow corner
proc limit_value {pin kind} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    with_output_to_variable text {
        report_check_types -$kind -corner slow -net $net -max_count 500 -no_line_splits -digits 6
    }
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> name limit value slack] && $name eq $pin} {
            return $value
        }
    }
    return ""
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

# Register inputs whose hold slack at either corner, in the functional mode,
# is below the margin. Shift mode has the same port constraints for hold.
proc hold_endpoints {} {
    set found {}
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $::route_hold_margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            set name [get_full_name $pin]
            if {[lsearch -exact $found $name] < 0} { lappend found $name }
        }
    }
    return $found
}

# worst slack of one endpoint over both corners
proc endpoint_slack {pin side} {
    set worst 1e9
    foreach corner $::corners {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $pin]] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# pins to repair, and worst slacks, in both modes
extract_routed
set targets {}
set slacks_before {}
set values_before {}
set values_after {}
foreach mode {func shift} {
    load_mode $mode
    dict set slacks_before $mode [worst_slacks]
    foreach row [limit_pins] {
        set pin [lindex $row 0]
        if {![dict exists $targets $pin]} { dict set targets $pin $row }
        dict set values_before $pin $mode [lindex $row 3]
    }
}
load_mode func
set hold_pins [hold_endpoints]
foreach mode {func shift} {
    puts [format "eco slack %-5s before setup slow %s hold slow %s setup fast %s hold fast %s" $mode \
        {*}[dict get $slacks_before $mode]]
}
puts "eco: [dict size $targets] pins within $route_slew_margin % of a slew or capacitance limit at the slow corner"
dict for {pin row} $targets {
    lassign $row -> kind limit value
    puts [format "eco before: %-60s %-16s limit %.1f value %.1f" $pin $kind $limit $value]
}

puts "eco: [llength $hold_pins] register inputs below the hold margin of $route_hold_margin ps"
foreach pin $hold_pins {
    puts [format "eco before: %-60s hold slack %.1f setup slack %.1f" $pin [endpoint_slack $pin min] \
        [endpoint_slack $pin max]]
}

if {[dict size $targets] == 0 && [llength $hold_pins] == 0} {
    puts "eco: nothing to repair, 5_route is written unchanged as 5_3_eco"
    if {![file exists $build_dir/5_route.drc.rpt]} {
        error "eco: the router's report $build_dir/5_route.drc.rpt is missing"
    }
    file copy -force $build_dir/5_route.drc.rpt $build_dir/5_3_eco.drc.rpt
    write_stage 5_3_eco
    exit
}

# state of the placement and the nets before the edits
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set net_members {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set net_members [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Each driver within the margin is sized up first, which keeps its wire.
# Larger cells of the same family and threshold are tried in order of area
# against the extracted load. A driver that no size brings within the margin
# is set back and left to the buffering below.
set resized {}
foreach mode {func shift} {
    load_mode $mode
    dict for {pin row} $targets {
        lassign $row -> kind limit
        set target [expr {$limit * (1.0 - $route_slew_margin / 100.0)}]
        set value [limit_value $pin $kind]
        if {$value eq "" || $value <= $target} continue
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> family vt]} continue
        set candidates {}
        foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
            set name [get_name $cell]
            if {[get_property $cell dont_use] || ![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} continue
            dict set candidates $name [get_property $cell area]
        }
        set area [get_property [lindex [get_lib_cells */$master] 0] area]
        set met 0
        foreach candidate [lsort -real -index 1 [lmap {name value} $candidates { list $name $value }]] {
            lassign $candidate name candidate_area
            if {$candidate_area <= $area} continue
            replace_cell $inst $name
            set value [limit_value $pin $kind]
            if {$value ne "" && $value <= $target} { set met 1; break }
        }
        if {$met} {
            dict set resized [get_full_name $inst] $name
            puts "eco: [get_full_name $inst] sized from $master to $name for $pin ($mode)"
        } else {
            replace_cell $inst $master
        }
    }
}
load_mode func
puts "eco: [dict size $resized] drivers sized up"

# what sizing left is buffered on the extracted wires
set left {}
foreach mode {func shift} {
    load_mode $mode
    set left [concat $left [limit_pins]]
}
if {[llength $left]} {
    puts "eco: [llength $left] pins still within the margin, repaired by buffering"
    set repair_options [expr {[info exists ::repair_design_options] ? $::repair_design_options : {}}]
    foreach mode {func shift} {
        load_mode $mode
        repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin {*}$repair_options
    }
    load_mode func
}

# Hold repair on the routed top left a few register inputs fed straight from
# the key ports below its margin (RSZ-0066), while their setup slack was
# about 200 ps. Each such input gets delay buffers right ahead of its pin,
# one at a time, as long as its setup slack stays above the margin.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_limit 8
set eco_hold_setup_reserve 40
set hold_buffers 0
foreach pin $hold_pins {
    for {set count 0} {$count < $eco_hold_buffer_limit} {incr count} {
        if {[endpoint_slack $pin min] >= $route_hold_margin} break
        if {[endpoint_slack $pin max] < $route_setup_margin + $eco_hold_setup_reserve} {
            puts "eco: $pin keeps its hold miss, since setup has no room for another buffer"
            break
        }
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_hold_buffer -buffer_name eco_hold \
            -net_name eco_hold
        incr hold_buffers
    }
}
puts "eco: $hold_buffers hold buffers inserted"

# Only new and resized cells move. The others are locked for the
# legalization and given their own status back after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    lassign [dict get $placed $name] master location status
    if {$status eq "PLACED" && [$inst getMaster] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $net_members $name] || [dict get $net_members $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $placed $inst_name]} { set changed 1; break }
            lassign [dict get $placed $inst_name] master location
            if {[$inst getMaster] ne $master || [$inst getLocation] ne $location} { set changed 1; break }
        }
    }
    if {$changed} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $build_dir/5_3_eco.drc.rpt

# antennas that the new wires made, mended once
set antennas [check_antennas]
puts "eco: check_antennas gives $antennas"
if {[string is integer -strict $antennas] && $antennas > 0} {
    repair_antennas
    detailed_route -output_drc $build_dir/5_3_eco.drc.rpt
    check_antennas
}

filler_placement $fill_cells
global_connect
check_placement

# pins and slacks on the new wires
extract_routed
foreach mode {func shift} {
    load_mode $mode
    dict set slacks_after $mode [worst_slacks]
    dict for {pin row} $targets {
        if {[llength [get_pins -quiet $pin]]} { dict set values_after $pin $mode [limit_value $pin [lindex $row 1]] }
    }
    set left_after($mode) [limit_pins]
}
load_mode func
dict for {pin row} $targets {
    lassign $row -> kind limit
    foreach mode {func shift} {
        if {![dict exists $values_before $pin $mode]} continue
        set after gone
        if {[dict exists $values_after $pin $mode] && [dict get $values_after $pin $mode] ne ""} {
            set after [format %.1f [dict get $values_after $pin $mode]]
        }
        puts [format "eco %-5s %-60s %-16s limit %.1f before %.1f after %s" $mode $pin $kind $limit \
            [dict get $values_before $pin $mode] $after]
    }
}
foreach mode {func shift} {
    puts [format "eco slack %-5s after  setup slow %s hold slow %s setup fast %s hold fast %s" $mode \
        {*}[dict get $slacks_after $mode]]
    foreach check {{setup slow} {hold slow} {setup fast} {hold fast}} before [dict get $slacks_before $mode] \
            after [dict get $slacks_after $mode] {
        if {$after < $before} { puts "eco: worse $check slack in $mode, $before ps before and $after ps after" }
    }
    puts "eco: $mode, [llength $left_after($mode)] pins left within the margin"
    foreach row $left_after($mode) { puts "eco left: $row" }
}
foreach pin $hold_pins {
    puts [format "eco after:  %-60s hold slack %.1f setup slack %.1f" $pin [endpoint_slack $pin min] \
        [endpoint_slack $pin max]]
}

# A pin left within the margin fails the stage, because sign-off has read
# such pins above the limit that the flow's extraction kept them under.
set left_total [expr {[llength $left_after(func)] + [llength $left_after(shift)]}]
if {$left_total > 0} {
    puts "eco: FAIL, $left_total pins left within the margin"
    exit 1
}

write_stage 5_3_eco
