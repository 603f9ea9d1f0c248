set corners {slow fast}
source flow/common/setup.tcl

# A level with a stage after the detailed route names it in ROUTED_STAGE.
set routed_stage 5_route
if {[info exists ::env(ROUTED_STAGE)]} { set routed_stage $::env(ROUTED_STAGE) }
read_stage $routed_stage
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

check_placement
check_antennas
write_stage 6_final

# parasitics for the hand-off, then timing on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read, over the corners loaded. The stage's
# slack figures therefore come from the per-mode timing, one corner a
# session, and this report leaves them out of the summary.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
report_stage 6_final 0
report_clock_figures 6_final

# routing figures for the flow check
set drc 0
if {[file exists $build_dir/$routed_stage.drc.rpt]} {
    set report [open $build_dir/$routed_stage.drc.rpt]
    set drc [regexp -all {violation type:} [read $report]]
    close $report
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set summary [open $build_dir/6_final.summary a]
puts $summary "drc $drc"
puts $summary "unrouted $unrouted"
close $summary
puts "6_final: $drc router violations, $unrouted unrouted nets"
