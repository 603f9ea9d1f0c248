set corners [list $::env(CORNER)]
source flow/common/setup.tcl
read_db $build_dir/6_final.odb

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $::env(OUT)
