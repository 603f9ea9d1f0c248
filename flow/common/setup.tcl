set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)

proc run_hook {name} {
    set file [file join $::env(PNR_HOOK_DIR) $name.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# steps that only some levels have, from flow/LEVEL/NAME.tcl
proc run_level_step {name} {
    set file flow/$::level/$name.tcl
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

# timing corners, the slow one alone unless the stage names more
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    # the memories have a typical view only, which stands in at every corner
    foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
        read_liberty {*}$corner_option $kit/lib/$name.lib
    }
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
    if {[info exists ::layer_resistance]} {
        dict for {layer resistance} $::layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
    }
    if {[info exists ::signal_wire_layers]} { set_wire_rc -signal -layers $::signal_wire_layers }
    if {[info exists ::clock_wire_layer]} { set_wire_rc -clock -layer $::clock_wire_layer }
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

proc report_stage {stage {slacks 1}} {
    set file $::build_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts "$stage: setup worst slack [format %.1f $wns] ps, total negative slack [format %.1f $tns] ps, hold worst slack [format %.1f $hold] ps"
    set summary [open $::build_dir/$stage.summary w]
    if {$slacks} {
        puts $summary "wns_ps [format %.1f [expr {min($wns, 0)}]]"
        puts $summary "worst_slack_ps [format %.1f $wns]"
        puts $summary "tns_ps [format %.1f $tns]"
        puts $summary "hold_ps [format %.1f $hold]"
    }
    lassign [cell_area] cells area
    puts $summary "area_um2 [format %.1f $area]"
    puts $summary "cells $cells"
    close $summary
}


# latency of a clock pin at one corner, midway between early and late, in ps
proc clock_pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Insertion delay and spread of the register tree, the bank clock tap and the bank
# inputs, at each corner of the session.
proc report_clock_figures {stage} {
    set file [open $::build_dir/$stage.clock.rpt w]
    set macros [get_cells -filter "ref_name == $::macro_master_name"]
    set macro_clocks [get_pins -of_objects $macros -filter "name == clk"]
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    set register_clocks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::macro_master_name} { lappend register_clocks $pin }
    }
    foreach corner $::corners {
        set latencies [lsearch -all -inline -not [lmap pin $register_clocks { clock_pin_latency $pin $corner }] {}]
        set registers [mean $latencies]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set banks [mean [lmap pin $macro_clocks { clock_pin_latency $pin $corner }]]
        set slack {}
        foreach {name side pins} [list hold min [list -to $macro_inputs] setup max [list -to $macro_inputs] \
                read max [list -through $macro_outputs] worst_hold min {} worst_setup max {}] {
            dict set slack $name [get_property [lindex [find_timing_paths -path_delay $side {*}$pins -scenes $corner] 0] slack]
        }
        set line [format "%s: registers %d, insertion mean %.1f ps, min %.1f, max %.1f, spread %.1f; banks %.1f ps, tap %.1f ps;\
            bank input hold %.1f ps, setup %.1f ps; read path setup %.1f ps; worst hold %.1f ps, worst setup %.1f ps" \
            $corner [llength $latencies] $registers $low $high [expr {$high - $low}] $banks [expr {$registers - $banks}] \
            {*}[dict values $slack]]
        puts "$stage $line"
        puts $file $line
        foreach check {-setup -hold} {
            with_output_to_variable skew { report_clock_skew $check -scenes $corner -digits 1 }
            puts $file $skew
        }
    }
    close $file
}

run_hook setup
