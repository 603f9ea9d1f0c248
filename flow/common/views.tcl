set corners [list $::env(CORNER)]
source flow/common/setup.tcl
set stage $::env(STAGE)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/$stage.odb

# The timing model would count the driving cell of the clock port into every arc, so the
# views are written from the functional constraints without set_driving_cell.
set source [open constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
set views_sdc $views_dir/$level.views.sdc
set file [open $views_sdc w]
puts $file [join $lines "\n"]
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }

# parasitics: extracted once the tile is routed, estimated before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views_dir/$level.$::env(CORNER).spef
    read_spef $views_dir/$level.$::env(CORNER).spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $views_dir/$level.$::env(CORNER).lib
puts "views: $views_dir/$level.$::env(CORNER).lib from $stage"

# the abstract is the same at every corner, so the slow session writes it
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    puts "views: $views_dir/$level.lef from $stage"
}
