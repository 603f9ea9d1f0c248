set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$stage.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
    read_lef $kit/lef/$name.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc um {value} { expr {double($value) / $::dbu} }

proc layer_number {name} { [$::tech findLayer $name] getRoutingLevel }

# routing levels of a net's wire segments
proc wire_levels {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set levels {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $segments} { lappend levels [[$decoder getLayer] getRoutingLevel] }
    }
    lsort -unique -integer $levels
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
check [expr {abs($width / $height - $aspect) < 0.02}] \
    [format "outline %.3f x %.3f um, aspect %.3f against %.2f" $width $height [expr {$width / $height}] $aspect]

# utilization of cells, taps and macros over the core
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization_now [expr {$used / $core_area}]
check [expr {abs($utilization_now - $utilization) <= 0.04}] \
    [format "utilization %.1f%% against %.0f%% (within 4 points)" [expr {100 * $utilization_now}] [expr {100 * $utilization}]]

# macros: count, halos, and pins turned to the lane's own engine
set memories [lsearch -all -inline -exact [lmap inst $macros { [$inst getMaster] getName }] $macro_master_name]
check [expr {[llength $memories] == 2 * $lanes}] "[llength $memories] $macro_master_name macros for $lanes lanes"

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um macro halos"

proc lane_of {name} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} { return $lane }
    return ""
}

array set lane_x {}
array set lane_count {}
foreach cell $cells {
    set lane [lane_of [$cell getName]]
    if {$lane eq ""} continue
    set box [$cell getBBox]
    set lane_x($lane) [expr {[info exists lane_x($lane)] ? $lane_x($lane) : 0.0}]
    set lane_x($lane) [expr {$lane_x($lane) + ([$box xMin] + [$box xMax]) / 2.0}]
    incr lane_count($lane)
}

foreach inst $macros {
    set lane [lane_of [$inst getName]]
    if {$lane eq "" || ![info exists lane_count($lane)]} {
        check 0 "[$inst getName] belongs to no placed lane"
        continue
    }
    # the pins lie on the west edge of the unturned macro
    set pin_x {}
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$term getMPins] {
            foreach shape [$mpin getGeometry] {
                set transform [odb::dbTransform]
                lappend pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pins_east [expr {$orient in {MY R180}}]
    set engine [expr {$lane_x($lane) / $lane_count($lane)}]
    set engine_east [expr {$engine > ([$box xMin] + [$box xMax]) / 2.0}]
    check [expr {$pins_east == $engine_east}] \
        [format "%s (%s) pins face %s, lane %d engine centre at x %.1f um" [$inst getName] $orient \
            [expr {$pins_east ? "east" : "west"}] $lane [um $engine]]
}

# ports on the north edge, on the pin layer, each lane's above its slice
set pin_level [layer_number $pin_layer]
set off_edge {}
set off_layer {}
set off_slice {}
set slice_width [expr {$width / $lanes}]
set supply_off {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} { lappend supply_off $name }
            }
        }
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] != [$die yMax]} { lappend off_edge $name }
            if {[[$box getTechLayer] getRoutingLevel] != $pin_level} { lappend off_layer $name }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {[regexp {^ctx_(?:in|out)\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 112}]
    } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> lane]} {
    } else {
        continue
    }
    if {$x < $lane * $slice_width || $x > ($lane + 1) * $slice_width} { lappend off_slice $name }
}
check [expr {![llength $supply_off]}] "[llength $supply_off] supply pin shapes off M6"
check [expr {![llength $off_edge]}] "[llength $off_edge] ports off the north edge [lrange $off_edge 0 4]"
check [expr {![llength $off_layer]}] "[llength $off_layer] ports off $pin_layer [lrange $off_layer 0 4]"
check [expr {![llength $off_slice]}] "[llength $off_slice] lane ports outside their slice [lrange $off_slice 0 4]"

# routing layers: nothing above the top layer, macros leave the upper layers free
set top_level [layer_number [lindex [split $signal_layers -] end]]
check [expr {$top_level <= [layer_number M6]}] "signal layers $signal_layers end at or below M6"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M6]} { lappend high [$net getName] }
        }
    }
    set levels [wire_levels $net]
    if {[llength $levels] && [lindex $levels end] > $top_level} { lappend high [$net getName] }
}
check [expr {![llength $high]}] "[llength [lsort -unique $high]] nets with wires above [lindex [split $signal_layers -] end]"
set blocked {}
foreach obstruction [[[ord::get_db] findMaster $macro_master_name] getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
}
check [expr {[lsort -unique $blocked] eq {M1 M2 M3 M4}}] "$macro_master_name blocks [lsort -unique $blocked]"

# scan chains, traced from each scan_in through buffers and inverters
proc next_scan {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list cell $inst] }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set scan_total [llength [lsearch -all [lmap cell $cells { [$cell getMaster] getName }] SDFH*]]
set plain [llength [lsearch -all -regexp [lmap cell $cells { [$cell getMaster] getName }] {^DFF}]]
check [expr {$plain == 0}] "$plain flip-flops without scan"
set stitched [expr {$stage ne "2_floorplan"}]
if {$stitched} {
    set covered 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set next [next_scan $net]
            if {[llength $next] != 1} { set end "fans out to [llength $next] scan inputs"; break }
            lassign [lindex $next 0] kind what
            if {$kind eq "port"} { set end $what; break }
            incr length
            set net [[$what findITerm QN] getNet]
            if {$length > $scan_total} { set end "loop"; break }
        }
        incr covered $length
        check [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "scan chain $chain: $length cells, ends at $end"
    }
    check [expr {$covered == $scan_total}] "chains hold $covered of $scan_total scan cells"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
