# Four chains of equal length, one a lane slice: the scan cells are cut into four
# groups by x, and each group is walked as a vertical snake over an even number of
# columns, so that a chain starts and ends near its pins on the north edge.
set cells [lsort -integer -index 1 [lmap inst [scan_cells] { list $inst {*}[cell_center $inst] }]]
set total [llength $cells]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set group [lrange $cells $first $last]

    set x_low [lindex $group 0 1]
    set x_high [lindex $group end 1]
    set columns [expr {2 * max(1, round(($x_high - $x_low) / $dbu / 12.0))}]
    set column_width [expr {max(1, ($x_high - $x_low + 1) / double($columns))}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach entry $group {
            set position [expr {min($columns - 1, int(([lindex $entry 1] - $x_low) / $column_width))}]
            if {$position == $column} { lappend members $entry }
        }
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 2 $members] { lappend order [lindex $entry 0] }
    }
    lappend chains $order
}
scan_stitch $chains
