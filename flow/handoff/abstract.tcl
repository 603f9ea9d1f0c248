source flow/common/setup.tcl
read_db $build_dir/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(OUT)

# The abstract covers every layer with one rectangle of the bounding box, which
# would also close the notch that the chip fills with another block. Those
# obstructions are drawn as the outline's polygon instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    foreach value $point { lappend outline [expr {$value / double($dbu)}] }
}
set box [$block getDieArea]
set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round($value)} }]

set file [open $::env(OUT)]
set lines [split [read $file] "\n"]
close $file
set in_obstruction 0
set replaced 0
set result {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] eq $bounds} {
        set line "${indent}POLYGON $outline ;"
        incr replaced
    }
    lappend result $line
}
set file [open $::env(OUT) w]
puts -nonewline $file [join $result "\n"]
close $file
puts "abstract: $replaced layer obstructions drawn as the outline"
