# Every port sits on the north edge on M5, on every other track. Each lane's context
# ports, interleaved bit by bit, and its scan pair sit above the middle of its slice.
# The shared ports sit at the middle of the tile, between lanes 1 and 2.
# The pins go on the routing tracks of the platform, whose offset differs from the
# layer's own in the technology LEF. A pin between tracks cannot be reached cleanly.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_offset [expr {double([lindex $tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_y [expr {$height - $pin_depth / 2}]

proc place_pin_row {names center} {
    set start [expr {$center - ([llength $names] - 1) * $::pin_pitch / 2}]
    set track [expr {round(($start - $::track_offset) / $::track_pitch)}]
    foreach name $names {
        set x [expr {$::track_offset + $track * $::track_pitch}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $::pin_y] \
            -pin_size [list $::pin_width $::pin_depth]
        incr track $::pin_pitch_tracks
    }
}

set context_width 112
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    for {set bit 0} {$bit < $context_width} {incr bit} {
        set index [expr {$lane * $context_width + $bit}]
        lappend names "ctx_in\[$index\]" "ctx_out\[$index\]"
    }
    lappend names "scan_in\[$lane\]" "scan_out\[$lane\]"
    place_pin_row $names [expr {$core_margin + ($lane + 0.5) * $slice_width}]
}

set shared {}
foreach port [lsort -dictionary [lmap port [$block getBTerms] { $port getName }]] {
    if {[regexp {^(ctx_in|ctx_out|scan_in|scan_out)\[} $port] || $port eq "clk"} continue
    lappend shared $port
}
set middle [expr {[llength $shared] / 2}]
place_pin_row [linsert $shared $middle clk] [expr {$width / 2}]

set unplaced [lmap port [$block getBTerms] { if {[$port getFirstPinPlacementStatus] eq "NONE"} { $port getName } else continue }]
if {[llength $unplaced]} { error "pins: unplaced ports $unplaced" }
