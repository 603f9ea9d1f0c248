# One corner a session, as sign-off times them. The port budgets count from
# the register nearest the mean clock arrival, which the SDC finds over the
# corners loaded when it is read, so a session with both corners took a
# compromise register and read the tile's worst output path 3.9 ps below
# sign-off's figure.
set corners [list $::env(CORNER)]
source flow/common/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# setup and hold
set file [open $build_dir/$stage.$mode.$corner.timing.rpt w]
set summary [open $build_dir/$stage.$mode.$corner.summary w]
foreach {check side} {setup max hold min} {
    set slack [get_property [lindex [find_timing_paths -path_delay $side] 0] slack]
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0]
    set total [tcl::mathop::+ 0.0 {*}[lmap path $paths { get_property $path slack }]]
    set line [format "%s %s %s: worst %.1f ps, total negative %.1f ps, %d failing endpoints" \
        $mode $corner $check $slack $total [llength $paths]]
    puts "$stage $line"
    puts $file $line
    puts $summary [format "%s_%s_ps %.1f" $check $corner $slack]
    puts $summary [format "%s_%s_tns_ps %.1f" $check $corner $total]
}
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
}
puts $file $text
close $summary
close $file
