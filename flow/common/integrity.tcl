# Counts for the flow check of a finished level: supply pins that the grid does
# not reach, and macros off their legal placement. Each proc prints what it
# counts and returns the count, or an empty string when its check cannot run.

# area of the rectangle (x1 y1 x2 y2) that lies inside a rectilinear polygon,
# given as its list of {x y} points, by horizontal slabs between its vertices
proc area_inside {points x1 y1 x2 y2} {
    set edges {}
    set ys {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        lappend ys $ay
        if {$ax == $bx && $ay != $by} { lappend edges [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]] }
    }
    set ys [lsort -integer -unique $ys]
    set area 0
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set bottom [expr {max($low, $y1)}]
        set top [expr {min($high, $y2)}]
        if {$top <= $bottom} continue
        set xs {}
        foreach edge $edges {
            lassign $edge x ey1 ey2
            if {$ey1 <= $low && $ey2 >= $high} { lappend xs $x }
        }
        foreach {left right} [lsort -integer $xs] {
            set width [expr {min($right, $x2) - max($left, $x1)}]
            if {$width > 0} { set area [expr {$area + $width * ($top - $bottom)}] }
        }
    }
    return $area
}

# A macro (a memory or a hardened block) is legal when it is placed, in one of
# the rows' orientations or their mirror images (R0, MX, MY, R180), with its
# origin on the manufacturing grid, wholly inside the core, and clear of every
# other macro. Symmetry is not asked of the master: the tile's abstract states
# none, and the top mirrors four tiles about the x axis by design.
proc illegal_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid <= 0} { set grid 1 }
    set core [[$block getCoreAreaPolygon] getPoints]
    if {[llength $core] < 4} {
        puts "illegal macros: the core has no outline"
        return ""
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set illegal {}
    foreach inst $macros {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM LOCKED COVER}} {
            dict lappend illegal $name "not placed ($status)"
            continue
        }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} { dict lappend illegal $name "orientation $orient" }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { dict lappend illegal $name "origin off the manufacturing grid" }
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set whole [expr {wide($x2 - $x1) * ($y2 - $y1)}]
        if {[area_inside $core $x1 $y1 $x2 $y2] != $whole} { dict lappend illegal $name "outside the core" }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
                dict lappend illegal $name "overlaps [$other getName]"
            }
        }
    }
    dict for {name reasons} $illegal {
        puts "illegal macro: $name: [join $reasons {, }]"
    }
    puts "illegal macros: [dict size $illegal] of [llength $macros]"
    return [dict size $illegal]
}

# A supply pin is unconnected when it is on no net of its own kind, or when the
# grid of its net does not reach it from the level's supply ports. The second
# count is the connectivity check of the power grid analysis, one net at a
# time, whose report lists each instance that the grid does not reach.
proc unconnected_supply_pins {report_stem} {
    set block [ord::get_db_block]
    set count 0
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
                incr count
            } else {
                dict set nets [$net getName] 1
            }
        }
    }
    if {[dict size $nets] == 0} {
        puts "unconnected supply: no supply net found"
        return ""
    }
    foreach name [lsort [dict keys $nets]] {
        set report $report_stem.$name.rpt
        file delete -force $report
        if {![catch {check_power_grid -net $name -error_file $report} result]} {
            puts "unconnected supply: net $name reaches every pin"
            continue
        }
        if {![file exists $report]} {
            puts "unconnected supply: the check of net $name did not run: $result"
            return ""
        }
        set stream [open $report]
        set text [read $stream]
        close $stream
        set pins [regexp -all {violation type: Unconnected instance} $text]
        set shapes [regexp -all {violation type: Unconnected shape} $text]
        if {$pins + $shapes != [regexp -all {violation type:} $text]} {
            puts "unconnected supply: $report holds a violation of another type"
            return ""
        }
        puts "unconnected supply: net $name misses $pins pins and leaves $shapes shapes apart (see $report)"
        incr count $pins
    }
    return $count
}
