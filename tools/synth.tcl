lassign $argv top out_dir sdc rtl_dir
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, first threshold sets the flops and the clock buffers
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}

# the instantiated clock gate is RVT
if {"RVT" ni $::env(SYNTH_VT)} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
}

# memories last, from the derived kit only
foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
    read_liberty $kit/lib/$name.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef [glob $platform/lef/asap7sc7p5t_28_[string index $vt 0]*_1x_220121a.lef]
}
read_lef [glob $kit/lef/*.lef]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, scan flops are swapped in by layout, the rest follows the platform
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# registers stay as written, for the register-level checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} { set blackboxes $::env(SYNTH_BLACKBOXES) }
set options {}
foreach box $blackboxes { lappend options -blackbox $box }
# modules come from their own files in the RTL folder
read_rtl -top $top -library_dir $rtl_dir {*}$options $sources

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the ports must
# not gain or lose the depth of the clock tree here. A zero latency says so.
set_clock_latency 0 [all_clocks]

synthesize

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 20 > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
