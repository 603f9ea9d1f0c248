# Top chain k runs from scan_in[k] through its entry register and the four
# chains of tile k, which the netlist already joins, and then through top
# segment k to scan_out[k]. The segments are strips of the band from south to
# north, the southern ones for the bottom-row tiles. A strip is walked from its
# east end back westwards, and every chain ends on the edge register nearest
# to scan_out[k], so that the scan output meets the functional port budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The entry register of chain k samples scan_in[k] in both modes, so its scan
# input joins its data input and it stays out of the segments.
proc entry_register {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
            continue
        }
        set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
        if {$depth > 0 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            set found [entry_register [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set entries {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set entry [entry_register [port_net $block "scan_in\[$chain\]"] 2]
    if {$entry eq ""} { error "scan: scan_in\[$chain\] reaches no entry register" }
    [$entry findITerm SI] connect [[$entry findITerm D] getNet]
    lappend entries $entry
}

set cells {}
set edge_cells {}
foreach inst [scan_cells] {
    if {$inst in $entries} continue
    lassign [cell_center $inst] x y
    if {[is_edge_name [$inst getName]]} {
        lappend edge_cells [list $x $y $inst]
    } else {
        lappend cells [list $x $y $inst]
    }
}

# the edge register nearest to each scan output, taken out of the strips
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
    dict set ends $chain [nearest_edge_cell "scan_out\[$chain\]"]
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
set segments [dict create]
set first 0
set index 0
foreach tile_name $tile_order {
    incr index
    set last [expr {$index * $total / [llength $tile_order]}]
    dict set segments $tile_name [lreverse [west_walk [lrange $cells $first [expr {$last - 1}]]]]
    set first $last
}

# The netlist joins the last tile chain straight to scan_out[k]. That output
# moves to a net of its own, which the segment then carries to the port.
set last_tile_chain [expr {$tile_scan_chains - 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tile [$block findInst "u_tile$chain"]
    set segment [concat [dict get $segments "u_tile$chain"] [list [dict get $ends $chain]]]

    set port [$block findBTerm "scan_out\[$chain\]"]
    set output [$tile findITerm "scan_out\[$last_tile_chain\]"]
    set old [$port getNet]
    if {$old eq "NULL" || [$output getNet] ne $old} {
        error "scan: scan_out\[$chain\] is not driven by u_tile$chain/scan_out\[$last_tile_chain\]"
    }
    $port disconnect
    $output disconnect
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    set tile_net [odb::dbNet_create $block "u_tile${chain}_scan_out_$last_tile_chain"]
    $output connect $tile_net

    $port connect [scan_walk $tile_net $segment]

    set first_x [expr {[lindex [cell_center [lindex $segment 0]] 0] / double($dbu)}]
    set last_x [expr {[lindex [cell_center [lindex $segment end]] 0] / double($dbu)}]
    puts [format "scan: chain %d runs through the %d chains of u_tile%d and %d top cells from x %.1f to %.1f um" \
        $chain $tile_scan_chains $chain [llength $segment] $first_x $last_x]
}
