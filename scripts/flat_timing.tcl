proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set top [setting TOP lpm_cluster]
set tile [setting TILE lpm_tile]
set top_netlist [setting TOP_NETLIST build/$top/6_final.v]
set top_spef [setting TOP_SPEF build/$top/6_final.spef]
set tile_netlist [setting TILE_NETLIST build/$tile/6_final.v]
set tile_spef [setting TILE_SPEF build/$tile/6_final.spef]
set tile_count [setting TILE_COUNT 8]
set out_dir [setting OUT_DIR build/checks/flat_timing]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set kit [setting KIT_DIR build/kit]
set sdc [setting SDC constraints/$top.$mode.sdc]

if {![dict exists {slow SS fast FF} $corner]} { fail "corner $corner is neither slow nor fast" }
set process [dict get {slow SS fast FF} $corner]
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc $kit/memories.txt] {
    if {![file readable $file]} { fail "$file is missing" }
}
file mkdir $out_dir
set stem $out_dir/$mode.$corner

# cells and memories
set memories [split [string trim [read [open $kit/memories.txt]]] "\n"]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
        if {![llength $files]} { fail "no $process Liberty for $group $vt" }
        read_liberty [lindex $files 0]
    }
}
foreach name $memories {
    read_liberty $kit/lib/$name.lib
}

# both levels' netlists, the tile in place of its black box
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $top

# parasitics of the top, then of every tile under its instance
read_spef $top_spef
for {set index 0} {$index < $tile_count} {incr index} {
    set instance u_tile$index
    if {![llength [get_cells -quiet $instance/*]]} { fail "no tile instance $instance in $top_netlist" }
    read_spef -path $instance $tile_spef
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $stem.annotation.rpt w]
puts $report $annotation
close $report
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> listed drivers partial]} {
    fail "no annotation counts in the parasitics report ($stem.annotation.rpt)"
}

# Outputs that drive nothing (the spare carry of some adders) have no net in the SPEF
# and are left out of the count.
set unannotated {}
foreach name [string trim $drivers] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -of_objects $net]] > 1} { lappend unannotated $name }
}
puts "flat timing $mode $corner: [llength $unannotated] loaded drivers unannotated\
    ([expr {$listed - [llength $unannotated]}] without loads), $partial partially annotated"
if {[llength $unannotated] || $partial} {
    fail "nets without parasitics, [lrange $unannotated 0 4] and more in $stem.annotation.rpt"
}

# constraints as the sign-off reads them, with the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tile's memories have a typical view only, so they take the tile's own doubled
# derate, which the top's SDC does not carry.
set memory_cells [get_lib_cells -quiet [lmap name $memories { string cat */ $name }]]
if {[llength $memory_cells]} {
    set_timing_derate -early -cell_delay 0.90 $memory_cells
    set_timing_derate -late -cell_delay 1.10 $memory_cells
}

# worst slack and failing endpoints
set failures {}
set summary [open $stem.summary w]
foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $side] 0]
    if {$worst eq ""} { fail "no $check path found" }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]

    # the next search frees the paths of this one
    set failing [lmap path [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0] {
        get_property $path slack
    }]
    set total [tcl::mathop::+ 0.0 {*}$failing]
    set line [format "%s %s %s: worst %.1f ps, total negative %.1f ps, %d failing endpoints, worst end %s" \
        $mode $corner $check $slack $total [llength $failing] $endpoint]
    puts "flat timing $line"
    puts $summary [format "%s_ps %.1f" $check $slack]
    puts $summary [format "%s_tns_ps %.1f" $check $total]
    puts $summary [format "%s_failing %d" $check [llength $failing]]
    if {$slack < 0} { lappend failures "$check slack [format %.1f $slack] ps" }
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $stem.hold.rpt

if {[llength $failures]} { fail "flat timing $mode $corner: [join $failures {, }]" }
puts "flat timing $mode $corner: PASS"
