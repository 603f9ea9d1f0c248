# Tile views from the tile flow, or from TILE_VIEW_DIR. Liberty is read only
# where the session has timing corners.
if {[info exists ::env(TILE_VIEW_DIR)]} {
    set tile_view_dir $::env(TILE_VIEW_DIR)
} else {
    set tile_view_dir [file join [file dirname $build_dir] lpm_tile views]
}
read_lef $tile_view_dir/lpm_tile.lef
if {[info exists corners]} {
    foreach corner $corners {
        set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$corner_option $tile_view_dir/lpm_tile.$corner.lib
    }
}
