source flow/common/setup.tcl
read_db $build_dir/6_final.odb

# The technology LEF gives the cuts no resistance, and extraction would take
# every via as 0 ohm. The cuts get the platform's via resistances first, as in
# the top's detailed route (setRC.tcl gives them in kohm).
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set tech [ord::get_db_tech]
foreach {-> cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
