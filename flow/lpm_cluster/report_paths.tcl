source flow/common/setup.tcl
set stage $::env(STAGE)
read_stage $stage
set_wire_rc -signal -layers {M4 M5 M6 M7}
estimate_parasitics -placement

# worst setup path of each class of the data flow
set hub_in [get_cells -quiet {u_hub.g_lane*.u_crossbar.hub_in*}]
set hub_out [get_cells -quiet {u_hub.g_lane*.u_crossbar.hub_out*}]
set classes [list \
    "tile to hub input (cycle 6)" [list -from [get_pins u_tile*/ctx_out*] -to $hub_in] \
    "crossbar (cycle 7)" [list -from $hub_in -to $hub_out] \
    "hub output to tile (cycle 8)" [list -from $hub_out -to [get_pins u_tile*/ctx_in*]] \
    "configuration to tiles" [list -to [get_pins {u_tile*/cfg_valid u_tile*/cfg_data*}]] \
    "tile configuration responses" [list -from [get_pins {u_tile*/cfg_ack u_tile*/cfg_rdata*}]] \
    "reset to tiles" [list -to [get_pins u_tile*/rst_n]] \
    "key stream ports" [list -from [get_ports {key_valid* key_data*}]] \
    "key ready and result ports" [list -to [get_ports {key_ready result_valid* result_data*}]] \
    "scan ports" [list -through [get_nets -quiet -of_objects [get_ports {scan_in* scan_out*}]]] \
    "whole design" {}]

# Each tile's worst port path on either side, with the straight distance
# between the tile pin and the hub register
for {set tile 0} {$tile < 8} {incr tile} {
    lappend classes "u_tile$tile ctx_out to hub" [list -from [get_pins u_tile$tile/ctx_out*] -to $hub_in]
    lappend classes "hub to u_tile$tile ctx_in" [list -from $hub_out -to [get_pins u_tile$tile/ctx_in*]]
}

proc pin_location {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [split [get_full_name $pin] /] inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [[$inst findITerm $term_name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set file [open $::build_dir/$stage.paths.rpt w]
foreach {name options} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {[llength $paths] == 0} {
        puts $file [format "%-32s no path" $name]
        continue
    }
    set path [lindex $paths 0]
    # the launching pin, past the clock port and a tile's clock pin
    set pins [lreverse [[$path path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
        set start $pin
        if {![regexp {^(clk|u_tile\d+/clk)$} [get_full_name $pin]]} break
    }
    set end [$path pin]
    set distance ""
    set from [pin_location $start]
    set to [pin_location $end]
    if {[llength $from] && [llength $to]} {
        set distance [format "%.0f um" [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    }
    puts $file [format "%-32s slack %7.1f ps  %s -> %s  %s" $name [expr {[$path slack] * 1e12}] \
        [get_full_name $start] [get_full_name $end] $distance]
}
close $file

# full reports of the worst functional paths
set file $::build_dir/$stage.paths_full.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap input fanout} -format full_clock_expanded \
    -from [get_pins u_tile*/ctx_out*] -to $hub_in > $file
report_checks -path_delay max -group_path_count 1 -fields {slew cap input fanout} -format full_clock_expanded \
    -from $hub_out -to [get_pins u_tile*/ctx_in*] >> $file
report_checks -path_delay max -group_path_count 1 -fields {slew cap input fanout} -format full_clock_expanded \
    -from $hub_in -to $hub_out >> $file
