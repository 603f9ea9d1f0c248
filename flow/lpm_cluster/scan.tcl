# Top chain k runs from scan_in[k] through the first half of top segment k,
# the four chains of tile k and the second half of segment k to scan_out[k].
# The segments are strips of the band from south to north, the southern ones
# for the bottom-row tiles. Each strip is cut into a lower and an upper half.
# The lower half is walked from the west edge eastwards and the upper half
# back westwards. Every chain begins and ends on the edge register nearest to
# its scan pin, so that the scan ports meet the functional port budgets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells {}
set edge_cells {}
foreach inst [scan_cells] {
    lassign [cell_center $inst] x y
    set name [string map {\\ {}} [$inst getName]]
    set edge 0
    foreach pattern $edge_patterns {
        if {[string match $pattern $name]} { set edge 1 }
    }
    if {$edge} {
        lappend edge_cells [list $x $y $inst]
    } else {
        lappend cells [list $x $y $inst]
    }
}

# the edge register nearest to each scan pin, taken out of the strips
proc nearest_edge_cell {port_name} {
    set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
    set best {}
    foreach cell $::edge_cells {
        lassign $cell x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cell] }
    }
    set cell [lindex $best 1]
    set ::edge_cells [lsearch -all -inline -not -exact $::edge_cells $cell]
    lindex $cell 2
}
set ends [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set ends $chain [list [nearest_edge_cell "scan_in\[$chain\]"] [nearest_edge_cell "scan_out\[$chain\]"]]
}
set cells [lsort -integer -index 1 [concat $cells $edge_cells]]

set tile_order {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master_name} continue
    set box [[$inst findITerm "scan_in\[0\]"] getBBox]
    lappend tile_order [list [$box xMin] [$box yMin] [$inst getName]]
}
set tile_order [lsort -integer -index 0 $tile_order]
set tile_order [lmap entry [lsort -integer -index 1 $tile_order] { lindex $entry 2 }]

# columns of scan_column um from the west, up one column and down the next
set scan_column 6.0
proc west_walk {cells} {
    set walk {}
    foreach cell $cells {
        lassign $cell x y inst
        set column [expr {int($x / ($::scan_column * $::dbu))}]
        lappend walk [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
    lmap entry $walk { lindex $entry 2 }
}

set total [llength $cells]
set heads [dict create]
set tails [dict create]
set first 0
set index 0
foreach tile_name $tile_order {
    incr index
    set last [expr {$index * $total / [llength $tile_order]}]
    set strip [lrange $cells $first [expr {$last - 1}]]
    set middle [expr {[llength $strip] / 2}]
    dict set heads $tile_name [west_walk [lrange $strip 0 [expr {$middle - 1}]]]
    dict set tails $tile_name [lreverse [west_walk [lrange $strip $middle end]]]
    set first $last
}

# The tile scan inputs were tied off in the netlist. Each is taken off its
# constant, and the constants left without loads are removed.
proc scan_link {net iterm} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        scan_remove_constant $old
    }
    $iterm connect $net
}

proc scan_walk {previous insts} {
    foreach inst $insts {
        scan_link $previous [$inst findITerm SI]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    return $previous
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tile [$block findInst "u_tile$chain"]
    lassign [dict get $ends $chain] first_cell last_cell
    set head [linsert [dict get $heads "u_tile$chain"] 0 $first_cell]
    set tail [concat [dict get $tails "u_tile$chain"] [list $last_cell]]

    set previous [scan_walk [port_net $block "scan_in\[$chain\]"] $head]
    for {set tile_chain 0} {$tile_chain < $tile_scan_chains} {incr tile_chain} {
        scan_link $previous [$tile findITerm "scan_in\[$tile_chain\]"]
        set output [$tile findITerm "scan_out\[$tile_chain\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "u_tile${chain}_scan_out_$tile_chain"]
            $output connect $previous
        }
    }
    set previous [scan_walk $previous $tail]

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        scan_remove_constant $old
    }
    $port connect $previous

    set first_x [expr {[lindex [cell_center [lindex $head 0]] 0] / double($dbu)}]
    set last_x [expr {[lindex [cell_center [lindex $tail end]] 0] / double($dbu)}]
    puts [format "scan: chain %d holds %d + %d top cells around the %d chains of u_tile%d, ends at x %.1f and %.1f um" \
        $chain [llength $head] [llength $tail] $tile_scan_chains $chain $first_x $last_x]
}
