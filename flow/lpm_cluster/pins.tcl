# Every port is on the west edge within the band's height, on M4 tracks: the
# key stream at the top, then the controls, the result stream and scan. The
# reset meets key_ready and result_valid in one gate (both are low while
# rst_n is low), so those pins sit together.
# The pins go on the platform's routing tracks, whose offset differs from the
# layer's own in the technology LEF, since a pin between tracks is flagged by
# the router.
set layer [$tech findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set track_offset [expr {double([lindex $tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]

proc port_names {pattern order} {
    lsort -dictionary $order [lmap port [get_ports $pattern] { get_full_name $port }]
}

set pin_groups [list \
    [concat [port_names {key_data[*]} -decreasing] [port_names {key_valid[*]} -decreasing]] \
    [concat key_ready rst_n [port_names {result_valid[*]} -decreasing] clk scan_en] \
    [port_names {result_data[*]} -decreasing] \
    [concat [port_names {scan_in[*]} -increasing] [port_names {scan_out[*]} -increasing]]]
set pin_count [llength [concat {*}$pin_groups]]
set span [expr {$band_top - $band_bottom - 2 * $pin_group_gap * [llength $pin_groups]}]
set pin_pitch [expr {floor($span / $pin_count / $track_pitch) * $track_pitch}]

set y [expr {$band_top - $pin_group_gap}]
foreach group $pin_groups {
    foreach name $group {
        set track_y [expr {$track_offset + floor(($y - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_depth / 2}] $track_y] \
            -pin_size [list $pin_depth $pin_width]
        set y [expr {$y - $pin_pitch}]
    }
    set y [expr {$y - 2 * $pin_group_gap}]
}
puts [format "pins: %d on %s at a pitch of %.3f um" $pin_count $pin_layer $pin_pitch]

set unplaced [lmap port [$block getBTerms] { if {[$port getFirstPinPlacementStatus] eq "NONE"} { $port getName } else continue }]
if {[llength $unplaced]} { error "pins: unplaced ports $unplaced" }
