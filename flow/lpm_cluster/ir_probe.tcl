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
    # setRC.tcl and layer_resistance give these in kohm per um (vias per cut)
    set base [dict merge {
        M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
        M6 1.18619E-02 M7 1.25311E-02
        V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03
    } $::layer_resistance]
    dict for {layer factor} $::env(IR_SCALE) {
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
