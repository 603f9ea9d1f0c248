source flow/common/setup.tcl
source flow/common/scan.tcl

read_verilog $build_dir/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# outline and macros
source flow/$level/floorplan.tcl

scan_swap
run_level_step fences

# ports
source flow/$level/pins.tcl

# rows cut around the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$level/power.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

run_hook floorplan
write_stage 2_floorplan
report_stage 2_floorplan
