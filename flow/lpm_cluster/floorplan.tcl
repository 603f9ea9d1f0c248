set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# grids
foreach lib [$db getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set row_height [expr {double([$row_site getHeight]) / $dbu}]

# Tile origins sit on a common multiple of the site width and the M5 pitch,
# so the tiles' M5 ports stay on the top's tracks in either orientation.
set site_step [$row_site getWidth]
set m5_step [[$tech findLayer M5] getPitch]
set a $site_step
set b $m5_step
while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
}
set x_grid [expr {double($site_step) * $m5_step / $a / $dbu}]

# tiles
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master_name} {
        dict set tiles [$inst getName] $inst
    }
}
if {[dict size $tiles] != $tile_count} {
    error "floorplan: found [dict size $tiles] instances of $tile_master_name, expected $tile_count"
}
set tile_master [$db findMaster $tile_master_name]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# band height
# The busiest cut is the crossbar's west side. It carries every signal port
# of the three tiles west of the crossbar column and every west-edge port
# except the clock.
set tile_signals 0
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        incr tile_signals
    }
}
set edge_signals [llength [all_inputs -no_clocks]]
incr edge_signals [llength [all_outputs]]
set cut_wires [expr {3 * $tile_signals + $edge_signals}]
set tracks_per_um 0.0
foreach layer $band_layers {
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $layer] getPitch]}]
}
set usable [expr {(1.0 - $grt_adjustment) * $band_fill}]
set band_height [snap_up [expr {$cut_wires / ($tracks_per_um * $usable)}] $row_height]
puts [format "floorplan: cut of %d wires, %.2f tracks/um on %s, %.0f%% usable, band %.2f um" \
    $cut_wires $tracks_per_um $band_layers [expr {100 * $usable}] $band_height]

# outline
# An L in a 2:1 box. Each half is a tile row and the band, so the notch
# corner lands on the band's top edge.
set margin [expr {$edge_rows * $row_height}]
set half_height [expr {$margin + $tile_height + $band_height}]
set die_height [expr {2 * $half_height}]
set die_width [snap [expr {2 * $die_height}] $x_grid]
set corner_x [snap [expr {$die_width / 2}] $x_grid]
set corner_y $half_height
puts [format "floorplan: box %.3f x %.3f um, notch from (%.3f, %.3f)" $die_width $die_height $corner_x $corner_y]

set die [list 0 0 $die_width 0 $die_width $corner_y $corner_x $corner_y $corner_x $die_height 0 $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$corner_y - $margin}] \
    [expr {$corner_x - $margin}] [expr {$corner_y - $margin}] \
    [expr {$corner_x - $margin}] [expr {$die_height - $margin}] \
    $margin [expr {$die_height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# tile columns
# The columns close up on the inner corner, so that the crossbar column just
# west of it is as near as it can be to both arm ends. The spare width of
# the box goes to the west and east ends.
set col1 [snap [expr {$corner_x - $tile_channel / 2 - $tile_width}] $x_grid]
set col0 [snap [expr {$col1 - $tile_channel - $tile_width}] $x_grid]
set col2 [snap [expr {$corner_x + $tile_channel / 2}] $x_grid]
set col3 [snap [expr {$col2 + $tile_width + $tile_channel}] $x_grid]
set row_bottom $margin
set row_lower $corner_y
set row_upper [snap_up [expr {$row_lower + $tile_height + $tile_channel}] $row_height]

# The bottom row faces north. The northwest quarter is mirrored to face
# south, so the upper tiles' ports reach the band on M7 over the lower ones.
set tile_sites [list \
    u_tile0 $col0 $row_bottom R0 \
    u_tile1 $col1 $row_bottom R0 \
    u_tile2 $col2 $row_bottom R0 \
    u_tile3 $col3 $row_bottom R0 \
    u_tile4 $col0 $row_lower MX \
    u_tile5 $col1 $row_lower MX \
    u_tile6 $col0 $row_upper MX \
    u_tile7 $col1 $row_upper MX]
foreach {name x y orientation} $tile_sites {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [dict get $tiles $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

set channels [list \
    [expr {$col1 - $col0 - $tile_width}] \
    [expr {$col2 - $col1 - $tile_width}] \
    [expr {$col3 - $col2 - $tile_width}] \
    [expr {$row_upper - $row_lower - $tile_height}]]
puts "floorplan: channels [lmap gap $channels {format %.3f $gap}] um"
foreach gap $channels {
    if {$gap > $tile_channel_max + 1e-6} {
        error "floorplan: a channel of $gap um is over $tile_channel_max um"
    }
}

# band rows
# Top cells live in the band only. Rows under the tiles, in the channels and
# in the spare ends of the box are removed, so nothing is placed there.
set band_bottom [expr {$row_bottom + $tile_height + $macro_halo}]
set band_top [expr {$row_lower - $macro_halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($band_bottom * $dbu) || [$box yMax] > round($band_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}
puts [format "floorplan: band rows from %.3f to %.3f um, %d rows" $band_bottom $band_top [llength [$block getRows]]]
