source flow/common/setup.tcl
read_stage 3_place
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The platform's adjustment, which the band height was derived against.
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $build_dir/3_place.congestion_markers.rpt

# band bounds from the rows
set band_bottom 1e12
set band_top -1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top [expr {max($band_top, [$box yMax])}]
}

# East-west guides on the band layers, as intervals per layer
set spans [dict create]
foreach layer $band_layers {
    dict set spans $layer {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $band_layers} continue
        set box [$guide getBox]
        if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
        dict lappend spans $layer [list [$box xMin] [$box xMax] [$net getId]]
    }
}

# Nets crossing each vertical cut of the band, against the tracks that the
# adjustment leaves, in steps of cut_step
set cut_step 10.0
set die [$block getDieArea]
set report [open $build_dir/3_place.congestion.rpt w]
puts $report [format "%-10s %8s %8s %8s %8s %8s" cut_um M4_nets M6_nets nets tracks usage_pct]
set busiest {0 0 0}
for {set x [expr {[$die xMin] + $cut_step * $dbu}]} {$x < [$die xMax]} {set x [expr {$x + $cut_step * $dbu}]} {
    set counts {}
    set tracks 0.0
    set all {}
    foreach layer $band_layers {
        set nets {}
        foreach span [dict get $spans $layer] {
            lassign $span x0 x1 id
            if {$x0 < $x && $x1 > $x} {
                lappend nets $id
            }
        }
        set nets [lsort -unique $nets]
        lappend counts [llength $nets]
        set all [concat $all $nets]
        set pitch [[$tech findLayer $layer] getPitch]
        set tracks [expr {$tracks + ($band_top - $band_bottom) / double($pitch) * (1.0 - $grt_adjustment)}]
    }
    set total [llength [lsort -unique $all]]
    set usage [expr {100.0 * [tcl::mathop::+ {*}$counts] / $tracks}]
    puts $report [format "%-10.1f %8d %8d %8d %8.0f %8.1f" [expr {$x / double($dbu)}] {*}$counts $total $tracks $usage]
    if {$usage > [lindex $busiest 1]} {
        set busiest [list [expr {$x / double($dbu)}] $usage $total]
    }
}
puts $report [format "busiest cut at %.1f um: %d nets, %.1f%% of the adjusted M4 and M6 tracks" \
    [lindex $busiest 0] [lindex $busiest 2] [lindex $busiest 1]]

# M7 over the lower northwest tiles, which carries the upper tiles' ports
set m7 [$tech findLayer M7]
foreach name {u_tile4 u_tile5} {
    set box [[$block findInst $name] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $m7} continue
            set guide_box [$guide getBox]
            if {[$guide_box yMin] < $middle && [$guide_box yMax] > $middle
                && [$guide_box xMax] > [$box xMin] && [$guide_box xMin] < [$box xMax]} {
                lappend nets [$net getId]
                break
            }
        }
    }
    set tracks [expr {([$box xMax] - [$box xMin]) / double([$m7 getPitch]) * (1.0 - $grt_adjustment)}]
    puts $report [format "M7 over %s: %d nets, %.1f%% of the adjusted tracks" $name \
        [llength $nets] [expr {100.0 * [llength $nets] / $tracks}]]
}
close $report
puts [format "congestion: busiest cut at %.1f um, %d nets, %.1f%% of the adjusted M4 and M6 tracks" \
    [lindex $busiest 0] [lindex $busiest 2] [lindex $busiest 1]]
