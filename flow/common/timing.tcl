set corners {slow fast}
source flow/common/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# each corner alone, setup and hold
set file [open $build_dir/$stage.$mode.timing.rpt w]
set summary [open $build_dir/$stage.$mode.summary w]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set slack [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0]
        set total [tcl::mathop::+ 0.0 {*}[lmap path $paths { get_property $path slack }]]
        set line [format "%s %s %s: worst %.1f ps, total negative %.1f ps, %d failing endpoints" \
            $mode $corner $check $slack $total [llength $paths]]
        puts "$stage $line"
        puts $file $line
        puts $summary [format "%s_%s_ps %.1f" $check $corner $slack]
        puts $summary [format "%s_%s_tns_ps %.1f" $check $corner $total]
    }
    with_output_to_variable text {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded
    }
    puts $file $text
}
close $summary
close $file
