# Registers join a fence by name. The synthesized gates carry no hierarchy,
# so each gate joins the fence whose registers it feeds. A gate that feeds
# registers of several hub fences joins the hub's control fence, and one
# shared between the hub and the edge joins none. Fences are made after the
# scan swap, which replaces every flip-flop and would drop it from its group.
set fence_names [list edge control]
set fence_patterns [dict create edge $edge_patterns control $hub_patterns]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend fence_names lane$lane
    dict set fence_patterns lane$lane [list [format $lane_pattern $lane]]
}
set hub_fences [lrange $fence_names 2 end]
set hub_fences [linsert $hub_fences [expr {$lanes / 2}] control]

proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] eq "CORE"
        && ![regexp $::sequential_masters [$master getName]]}
}

# registers and named cells, the most specific pattern first
set owners [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach fence [lreverse $fence_names] {
        foreach pattern [dict get $fence_patterns $fence] {
            if {[string match $pattern $name]} {
                dict set owners $inst [list $fence]
                lappend queue $inst $fence
                break
            }
        }
        if {[dict exists $owners $inst]} break
    }
}

# gates, backwards through the logic from every member
while {[llength $queue]} {
    set next {}
    foreach {inst fence} $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {![is_gate $source]} continue
                set reached [expr {[dict exists $owners $source] ? [dict get $owners $source] : {}}]
                if {$fence in $reached} continue
                dict set owners $source [lappend reached $fence]
                lappend next $source $fence
            }
        }
    }
    set queue $next
}

set members [dict create]
foreach fence $fence_names {
    dict set members $fence {}
}
dict for {inst reached} $owners {
    if {[llength $reached] == 1} {
        dict lappend members [lindex $reached 0] $inst
    } elseif {[llength [lmap fence $reached { if {$fence in $hub_fences} continue; set fence }]] == 0} {
        dict lappend members control $inst
    }
}

# Each fence is as tall as the band and as wide as its cells need at its
# density. The hub fences stand side by side on the crossbar column, the
# lanes in the order of the tiles' lane slices above and below, so that each
# lane sits at its own ports, and the control fence, which feeds every
# lane's key queue, in the middle.
proc make_fence {name insts x0 width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($::band_bottom * $dbu)}] \
        [expr {round(($x0 + $width) * $dbu)}] [expr {round($::band_top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

proc fence_width {insts density} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    list $area [snap_up [expr {$area / $density / ($::band_top - $::band_bottom)}] $::x_grid]
}

set widths [dict create]
set hub_width 0.0
foreach fence $hub_fences {
    lassign [fence_width [dict get $members $fence] $hub_density] area width
    dict set widths $fence [list $area $width]
    set hub_width [expr {$hub_width + $width}]
}
set x [snap [expr {$col1 + $tile_width / 2 - $hub_width / 2}] $x_grid]
foreach fence $hub_fences {
    lassign [dict get $widths $fence] area width
    make_fence $fence [dict get $members $fence] $x $width
    puts [format "fences: %s holds %d cells of %.0f um2, x from %.3f to %.3f um" \
        $fence [llength [dict get $members $fence]] $area $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
}

lassign [fence_width [dict get $members edge] $edge_density] area width
set x [snap_up [expr {$margin + $edge_offset}] $x_grid]
make_fence edge [dict get $members edge] $x $width
puts [format "fences: edge holds %d cells of %.0f um2, x from %.3f to %.3f um" \
    [llength [dict get $members edge]] $area $x [expr {$x + $width}]]
