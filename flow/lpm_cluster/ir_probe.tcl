# Static IR drop of one supply net of the top, from the flow's own power
# figures, for judging grid changes before sign-off. It is no sign-off: the
# cells' power comes from a global activity, and each tile draws the power of
# its own sign-off run (tile_power_w). The feed points are the [power]
# sources of the top's sign-off configuration, written by
# scripts/power_sources.py.
#
# IR_SCALE scales layer and via resistances, e.g. "M5 0.01 V5 0.01", to show
# how much of the drop lies in each part of the grid.
source flow/common/setup.tcl
read_stage $::env(STAGE)

# IR_SET gives other grid settings, e.g. "m5_strap_pitch 5.4": the grid is
# then drawn anew on the layout with them, as a trial only, since signal
# wires are not moved out of its way.
if {[info exists ::env(IR_SET)]} {
    dict for {name value} $::env(IR_SET) { set ::$name $value }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [lmap row [$block getRows] { $row getBBox }]
    set band_bottom [expr {[tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]] / double($dbu)}]
    set band_top [expr {[tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]] / double($dbu)}]
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $wire }
    }
    pdngen -reset
    source flow/$level/power.tcl
}

set net $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

if {[info exists ::env(IR_SCALE)]} {
    # the platform's setRC.tcl and layer_resistance give these in kohm per um
    # (vias per cut)
    set base {}
    foreach {-> kind layer value} [regexp -all -inline -line \
            {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read [open $platform/setRC.tcl]]] {
        dict set base $layer $value
    }
    set base [dict merge $base $::layer_resistance]
    dict for {layer factor} $::env(IR_SCALE) {
        if {![dict exists $base $layer]} { error "no resistance for $layer" }
        set value [expr {[dict get $base $layer] * $factor}]
        if {[string match V* $layer]} {
            set_layer_rc -via $layer -resistance $value
        } else {
            set_layer_rc -layer $layer -resistance $value
        }
    }
}

set_power_activity -global -activity $ir_activity
foreach inst [get_cells -filter "ref_name == $tile_master_name"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $tile_power_w
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points from the sign-off configuration
set text [read [open signoff/$level.toml]]
if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} { error "no sources for $net" }
set vsrc $out/$net.vsrc
set file [open $vsrc w]
set count 0
foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $body] {
    puts $file "$x, $y, $ir_source_size, [expr {$net eq "VDD" ? $supply_volts : 0}]"
    incr count
}
close $file
puts "ir_probe: $count feed points for $net"
if {$count == 0} { error "no feed points read for $net" }

analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/$net.voltage.csv -enable_em
