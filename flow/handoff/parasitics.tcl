source flow/common/setup.tcl
read_db $build_dir/6_final.odb

# The technology LEF gives the cuts no resistance, and an extraction that takes
# them from the database would count every via as 0 ohm. They are set here
# whatever stage wrote the database (setRC.tcl gives kohm).
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set tech [ord::get_db_tech]
foreach {-> cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
