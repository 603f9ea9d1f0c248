set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$stage.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
set tile_view_dir [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "[file dirname $build_dir]/lpm_tile/views"}]
source flow/$level/settings.tcl

foreach file [list $def_file $tile_view_dir/$tile_master_name.lef] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
    read_lef $kit/lef/$name.lef
}
read_lef $tile_view_dir/$tile_master_name.lef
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

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# outline: an L in a 2:1 box, the northeast quarter cut away
set die [$block getDieArea]
set x_min [$die xMin]
set y_min [$die yMin]
set x_max [$die xMax]
set y_max [$die yMax]
set width [um [$die dx]]
set height [um [$die dy]]
check [expr {abs($width / $height - 2.0) < 0.005}] \
    [format "box %.3f x %.3f um, aspect %.3f against 2" $width $height [expr {$width / $height}]]

set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set notch_x ""
set notch_y ""
foreach corner $corners {
    lassign $corner x y
    if {$x == $x_max && $y != $y_min} { set notch_y $y }
    if {$y == $y_max && $x != $x_min} { set notch_x $x }
}
set l_shape [expr {[llength $corners] == 6 && $notch_x ne "" && $notch_y ne ""}]
if {$l_shape} {
    set expected [lsort [list [list $x_min $y_min] [list $x_max $y_min] [list $x_max $notch_y] \
        [list $notch_x $notch_y] [list $notch_x $y_max] [list $x_min $y_max]]]
    set l_shape [expr {$expected eq $corners
        && abs([um $notch_x] - $width / 2) < 0.01 * $width && abs([um $notch_y] - $height / 2) < 0.01 * $height}]
}
if {$l_shape} {
    check 1 [format "outline is an L, notch from (%.3f, %.3f) um" [um $notch_x] [um $notch_y]]
} else {
    check 0 "outline of [llength $corners] corners is not an L with a quarter notch"
    set notch_x [expr {($x_min + $x_max) / 2}]
    set notch_y [expr {($y_min + $y_max) / 2}]
}

set inside {}
set tiles {}
set cells {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x $notch_y $x_max $y_max]} { lappend inside [$inst getName] }
    if {[[$inst getMaster] getName] eq $tile_master_name} {
        lappend tiles $inst
    } else {
        lappend cells $inst
    }
}
check [expr {![llength $inside]}] "[llength $inside] cells and tiles in the northeast quarter [lrange $inside 0 4]"

# tiles: the bottom row faces north, the northwest quarter is mirrored to face south
check [expr {[llength $tiles] == $tile_count}] "[llength $tiles] instances of $tile_master_name, $tile_count expected"
set bottom {}
set northwest {}
foreach tile $tiles {
    set box [$tile getBBox]
    set orient [$tile getOrient]
    set where [format "%s at (%.3f, %.3f) um %s" [$tile getName] [um [$box xMin]] [um [$box yMin]] $orient]
    if {[$box yMax] <= $notch_y} {
        lappend bottom $tile
        check [expr {$orient eq "R0"}] "$where in the bottom row, R0 expected"
    } elseif {[$box xMax] <= $notch_x} {
        lappend northwest $tile
        check [expr {$orient eq "MX"}] "$where in the northwest quarter, MX expected"
    } else {
        check 0 "$where straddles the notch"
    }
}
set bottom_rows [lsort -unique [lmap tile $bottom { [$tile getBBox] yMin }]]
check [expr {[llength $bottom] == $tile_count / 2 && [llength $northwest] == $tile_count / 2 && [llength $bottom_rows] == 1}] \
    "[llength $bottom] tiles in one bottom row, [llength $northwest] in the northwest quarter"

# Channels are the gaps between neighbouring tiles of a row, and of a column inside the
# northwest quarter. The band lies between the bottom row and the northwest tiles.
proc tile_gaps {tiles axis} {
    set other [expr {$axis eq "x" ? "yMin" : "xMin"}]
    set low [expr {$axis eq "x" ? "xMin" : "yMin"}]
    set high [expr {$axis eq "x" ? "xMax" : "yMax"}]
    set lines [dict create]
    foreach tile $tiles {
        set box [$tile getBBox]
        dict lappend lines [$box $other] [list [$box $low] [$box $high] [$tile getName]]
    }
    set gaps {}
    dict for {line members} $lines {
        set members [lsort -integer -index 0 $members]
        for {set index 1} {$index < [llength $members]} {incr index} {
            lassign [lindex $members [expr {$index - 1}]] -> end first
            lassign [lindex $members $index] start -> second
            lappend gaps [list $first $second [um [expr {$start - $end}]]]
        }
    }
    return $gaps
}

set channels [concat [tile_gaps $tiles x] [tile_gaps $northwest y]]
set wide {}
foreach channel $channels {
    lassign $channel first second gap
    if {$gap <= 0 || $gap > $tile_channel_max + 1e-6} { lappend wide [format "%s-%s %.3f" $first $second $gap] }
}
set gaps [lsort -real [lmap channel $channels { lindex $channel 2 }]]
check [expr {[llength $channels] >= $tile_count - 2 && ![llength $wide]}] \
    [format "%d channels of %s um, at most %.1f um allowed %s" [llength $channels] \
        [join [lmap gap $gaps { format %.3f $gap }] ", "] $tile_channel_max $wide]

# ports: every signal port on the west edge, on the pin layer and within the band
set band_low $y_max
set band_high $y_min
foreach row [$block getRows] {
    set box [$row getBBox]
    set band_low [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
}
set pin_level [layer_number $pin_layer]
set signal_ports {}
set off_edge {}
set off_layer {}
set off_band {}
set supply_off {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { lappend supply_off $name }
            }
        }
        continue
    }
    lappend signal_ports $name
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] != $x_min} { lappend off_edge $name }
            if {[[$box getTechLayer] getRoutingLevel] != $pin_level} { lappend off_layer $name }
            if {[$box yMin] < $band_low || [$box yMax] > $band_high} { lappend off_band $name }
        }
    }
}
foreach pattern {key_data* key_valid* key_ready result_data* result_valid* scan_in* scan_out* scan_en clk rst_n} {
    check [expr {[llength [lsearch -all -glob $signal_ports $pattern]] > 0}] \
        "[llength [lsearch -all -glob $signal_ports $pattern]] ports $pattern"
}
check [expr {![llength $off_edge]}] "[llength $off_edge] of [llength $signal_ports] signal ports off the west edge [lrange $off_edge 0 4]"
check [expr {![llength $off_layer]}] "[llength $off_layer] signal ports off $pin_layer [lrange $off_layer 0 4]"
check [expr {![llength $off_band]}] [format "%d signal ports outside the band from %.3f to %.3f um %s" \
    [llength $off_band] [um $band_low] [um $band_high] [lrange $off_band 0 4]]
check [expr {![llength $supply_off]}] "[llength $supply_off] supply pin shapes off M9"

# routing layers: signals up to M7, the supply grid topped by M8 and M9
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
check [expr {[layer_number $signal_top] <= [layer_number M7] && [layer_number $clock_top] <= [layer_number M7]}] \
    "signal layers $signal_layers and clock layers $clock_layers end at or below M7"
set high {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set levels [wire_levels $net]
    if {![llength $levels]} continue
    incr routed
    if {[lindex $levels end] > [layer_number M7]} { lappend high [$net getName] }
}
set high [lsort -unique $high]
check [expr {![llength $high]}] "[llength $high] of $routed routed signal nets with wires above M7 [lrange $high 0 4]"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && ![$box isVia]} { lappend layers [$layer getName] }
            }
        }
    }
    set layers [lsort -unique $layers]
    set top_layers [lrange [lsort -command {apply {{a b} { expr {[layer_number $a] - [layer_number $b]} }}} $layers] end-1 end]
    check [expr {$top_layers eq {M8 M9}}] "$supply straps on [join $layers { }], M8 and M9 on top expected"
}

# M7 pairs over the tiles
# Sign-off's IR analysis draws a tile's current at the middle of its M6 supply
# pins, so an M7 strap of each net must run along the tile's centre line.
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set straps {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                if {[$box getDY] > [$box getDX]} { lappend straps $box }
            }
        }
    }
    foreach tile $tiles {
        set tile_box [$tile getBBox]
        set centre_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2.0}]
        set centre_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2.0}]
        set where [format "%s %s: centre (%.3f, %.3f) um" [$tile getName] $supply [um $centre_x] [um $centre_y]]
        set nearest ""
        foreach box $straps {
            set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)}]
            set beyond [expr {max(0, [$box yMin] - $centre_y, $centre_y - [$box yMax])}]
            set distance [expr {hypot($offset, $beyond)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $box
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            check 0 "$where, no M7 strap"
            continue
        }
        set strap_x [expr {([$nearest xMin] + [$nearest xMax]) / 2.0}]
        set offset [um [expr {abs($strap_x - $centre_x)}]]
        set spans [expr {[$nearest yMin] <= $centre_y && [$nearest yMax] >= $centre_y}]
        check [expr {$offset <= $m7_tile_reach + 1e-6 && $spans}] \
            [format "%s, M7 strap at x %.3f um from y %.3f to %.3f, %.3f um off (at most %.1f)%s" $where \
                [um $strap_x] [um [$nearest yMin]] [um [$nearest yMax]] $offset $m7_tile_reach \
                [expr {$spans ? "" : ", short of the centre"}]]
    }
}

# scan chains, traced from each scan_in through buffers, inverters, scan cells and the tiles' chains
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
            set pin [[$iterm getMTerm] getName]
            if {$master eq $::tile_master_name} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} { lappend found [list tile $inst $chain] }
            } elseif {[string match SDFH* $master]} {
                if {$pin eq "SI"} { lappend found [list cell $inst] }
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set masters [lmap cell $cells { [$cell getMaster] getName }]
set scan_total [llength [lsearch -all $masters SDFH*]]
set plain [llength [lsearch -all -regexp $masters {^DFF}]]
check [expr {$plain == 0}] "$plain flip-flops without scan"

# Chain k passes its entry register and then tile k's chains in order, then
# the top's cells. It ends on an edge register, which stands in a strip
# edge_offset from the core's west edge, so the last cell must lie within twice
# that of the core edge.
set core_west [um [[$block getCoreArea] xMin]]
set end_reach [expr {$core_west + 2 * $edge_offset}]
set covered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check 0 "scan chain $chain: no scan_in\[$chain\] net"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    set last ""
    set tile_chains {}
    set top_before_tiles 0
    while {$net ne "NULL"} {
        set next [next_scan $net]
        if {[llength $next] != 1} { set end "fans out to [llength $next] scan inputs"; break }
        lassign [lindex $next 0] kind what tile_chain
        if {$kind eq "port"} { set end $what; break }
        if {$kind eq "tile"} {
            if {[llength $tile_chains] == 0} { set top_before_tiles $length }
            lappend tile_chains "[$what getName]:$tile_chain"
            set net [[$what findITerm "scan_out\[$tile_chain\]"] getNet]
        } else {
            incr length
            set last $what
            set net [[$what findITerm QN] getNet]
        }
        if {$length + [llength $tile_chains] > $scan_total + $tile_count * $tile_scan_chains} { set end "loop"; break }
    }
    incr covered $length
    set expected_tile_chains {}
    for {set tile_chain 0} {$tile_chain < $tile_scan_chains} {incr tile_chain} {
        lappend expected_tile_chains "u_tile$chain:$tile_chain"
    }
    set last_x [expr {$last eq "" ? 1e9 : [um [[$last getBBox] xMin]]}]
    set ok [expr {$end eq "scan_out\[$chain\]" && $length > 1 && $top_before_tiles == 1
        && $tile_chains eq $expected_tile_chains && $last_x <= $end_reach}]
    check $ok [format "scan chain %d: %d top cells before and %d after the chains %s, last cell at x %.1f um (at most %.1f), ends at %s" \
        $chain $top_before_tiles [expr {$length - $top_before_tiles}] [join $tile_chains ,] $last_x $end_reach $end]
}
check [expr {$covered == $scan_total}] "chains hold $covered of $scan_total scan cells"

puts "check_floorplan_top: $failures failures"
exit [expr {$failures ? 1 : 0}]
