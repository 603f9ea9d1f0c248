set corners {slow fast}
source flow/common/setup.tcl

# A level with a stage after the detailed route names it in ROUTED_STAGE.
set routed_stage 5_route
if {[info exists ::env(ROUTED_STAGE)]} { set routed_stage $::env(ROUTED_STAGE) }
# The router writes its report even when it is clean, so a missing report
# stops the stage before it writes anything.
set drc_report $build_dir/$routed_stage.drc.rpt
if {![file exists $drc_report]} {
    error "6_final: the router's report $drc_report is missing"
}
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
set report [open $drc_report]
set drc [regexp -all {violation type:} [read $report]]
close $report
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# supply and macro figures; a count whose check cannot run is left out of the
# summary, which the flow check then fails
source flow/common/integrity.tcl
set unconnected [unconnected_supply_pins $build_dir/6_final.grid]
set illegal [illegal_macros]

set summary [open $build_dir/6_final.summary a]
puts $summary "drc $drc"
puts $summary "unrouted $unrouted"
if {$unconnected ne ""} { puts $summary "unconnected_supply $unconnected" }
if {$illegal ne ""} { puts $summary "illegal_macros $illegal" }
close $summary
puts "6_final: $drc router violations, $unrouted unrouted nets, [expr {$unconnected eq {} ? {no count of} : $unconnected}] unconnected supply pins, [expr {$illegal eq {} ? {no count of} : $illegal}] illegal macros"
