set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)

proc run_hook {name} {
    set file [file join $::env(PNR_HOOK_DIR) $name.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

source flow/$level/settings.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
    read_lef $kit/lef/$name.lef
}

# slow corner timing
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
    read_liberty $kit/lib/$name.lib
}

# views of hardened blocks that a level places
if {[file exists flow/$level/views.tcl]} {
    source flow/$level/views.tcl
}

set_dont_use $dont_use

proc read_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_sdc constraints/$::level.func.sdc
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# standard cells without taps and fill
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    list $count $area
}

proc report_stage {stage} {
    set file $::build_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts "$stage: setup worst slack [format %.1f $wns] ps, total negative slack [format %.1f $tns] ps, hold worst slack [format %.1f $hold] ps"
    set summary [open $::build_dir/$stage.summary w]
    puts $summary "wns_ps [format %.1f [expr {min($wns, 0)}]]"
    puts $summary "worst_slack_ps [format %.1f $wns]"
    puts $summary "tns_ps [format %.1f $tns]"
    puts $summary "hold_ps [format %.1f $hold]"
    lassign [cell_area] cells area
    puts $summary "area_um2 [format %.1f $area]"
    puts $summary "cells $cells"
    close $summary
}

run_hook setup
