# Top chain k is segment k of the top's scan cells followed by the chains of
# tile k in order. The segments are strips of the band from south to north,
# each walked from west to east, so that every chain starts at the edge
# registers next to the scan_in pins. The southern strips go to the
# bottom-row tiles and the northern ones to the northwest tiles, each strip
# to the tile whose scan ports are next in the same order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells {}
foreach inst [scan_cells] {
    lassign [cell_center $inst] x y
    lappend cells [list $x $y $inst]
}
set cells [lsort -integer -index 1 $cells]

set tile_order {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master_name} continue
    set box [[$inst findITerm "scan_in\[0\]"] getBBox]
    lappend tile_order [list [$box xMin] [$box yMin] [$inst getName]]
}
set tile_order [lsort -integer -index 0 $tile_order]
set tile_order [lmap entry [lsort -integer -index 1 $tile_order] { lindex $entry 2 }]

# within a strip, columns of scan_column um, up one column and down the next
set scan_column 6.0
set total [llength $cells]
set segments [dict create]
set first 0
set index 0
foreach tile_name $tile_order {
    incr index
    set last [expr {$index * $total / [llength $tile_order]}]
    set strip {}
    foreach cell [lrange $cells $first [expr {$last - 1}]] {
        lassign $cell x y inst
        set column [expr {int($x / ($scan_column * $dbu))}]
        lappend strip [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set strip [lsort -integer -index 0 [lsort -integer -index 1 $strip]]
    dict set segments $tile_name [lmap entry $strip { lindex $entry 2 }]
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

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tile [$block findInst "u_tile$chain"]
    set previous [port_net $block "scan_in\[$chain\]"]
    set segment [dict get $segments "u_tile$chain"]
    foreach inst $segment {
        scan_link $previous [$inst findITerm SI]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    for {set tile_chain 0} {$tile_chain < $tile_scan_chains} {incr tile_chain} {
        scan_link $previous [$tile findITerm "scan_in\[$tile_chain\]"]
        set output [$tile findITerm "scan_out\[$tile_chain\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "u_tile${chain}_scan_out_$tile_chain"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        scan_remove_constant $old
    }
    $port connect $previous
    puts "scan: chain $chain holds [llength $segment] top cells, then the $tile_scan_chains chains of u_tile$chain"
}
