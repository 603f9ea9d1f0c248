set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_master [$db findMaster $macro_master_name]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set site_width [expr {double([$row_site getWidth]) / $dbu}]

# The first pins of a macro's pin edge lie 48 nm above its bottom, too near the
# obstruction of a macro stacked right below, so the pair is kept a halo apart. The
# gap is a whole number of rows that also keeps the upper macro's pins on the M4 tracks.
set pin_track_pitch [expr {round([[[ord::get_db_tech] findLayer M4] getPitch])}]
set gap_rows [expr {int(ceil($macro_halo / $row_height))}]
while {round($gap_rows * $row_height * $dbu) % $pin_track_pitch} { incr gap_rows }
set stack_gap [expr {$gap_rows * $row_height}]

# cell area as placed after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[set twin [scan_twin [$master getName]]] ne ""} { set master [$db findMaster $twin] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core height is the larger of the height that gives the target utilization and
# the stacked macro pair with its halos, and the die is the core plus a margin that
# keeps the cell rails off the die edge. Rows come in pairs so that both edges are VSS.
set cell_sum [expr {$cell_area + $macro_area}]
set fill_height [expr {(-$core_margin * ($aspect - 1) + sqrt(pow($core_margin * ($aspect - 1), 2) + 4 * $aspect * $cell_sum / $utilization)) / (2 * $aspect)}]
set stack_height [expr {2 * $macro_height + 2 * $macro_halo + $stack_gap}]
set core_height [expr {ceil(max($fill_height, $stack_height) / (2 * $row_height)) * 2 * $row_height}]
set height [expr {$core_height + 2 * $core_margin}]
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]
set core_width [expr {$width - 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core height for %.0f%% %.2f um, macro stack %.2f um" \
    $cell_area $macro_area [expr {100 * $utilization}] $fill_height $stack_height]
puts [format "floorplan: tile %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $width $height \
    $core_width $core_height [expr {100 * $cell_sum / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] -site $site
source $platform/openRoad/make_tracks.tcl

# Lane slices side by side, each an engine column beside its bank. The macro pins are
# all on one edge, so each stack is turned to face its engine: lanes 0 and 2 keep the
# bank on the west of the slice (mirrored, pins east), lanes 1 and 3 on the east
# (pins west). Lanes 1 and 2 meet back to back, and each engine pair shares a column.
set slice_width [expr {$core_width / $lanes}]
set bottom [expr {$core_margin + ceil($macro_halo / $row_height) * $row_height}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master_name} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_bank\.u_(low|high)$} [$inst getName] -> lane half]} {
        error "floorplan: memory [$inst getName] belongs to no lane"
    }
    if {$lane % 2 == 0} {
        set x [expr {$core_margin + $lane * $slice_width}]
        set orientation MY
    } else {
        set x [expr {$core_margin + ($lane + 1) * $slice_width - $macro_width}]
        set orientation R0
    }
    set y [expr {$half eq "low" ? $bottom : $bottom + $macro_height + $stack_gap}]
    set x [expr {round($x * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
