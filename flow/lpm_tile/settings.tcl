# outline
set lanes 4
set utilization 0.62
set aspect 1.5
set macro_master_name fakeram_256x64
set macro_halo 2.0
set core_margin 0.54

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ports
set pin_layer M5
set pin_pitch_tracks 2
set pin_depth 0.2

# power grid
set strap_pitch 5.4

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_layer_range M2-M6
set route_adjustment 0.25

# scan
set scan_chains 4

# cells
# DFFHQx4 has no scan twin and the weak xp cells are barred as on the platform. SLVT
# stays out until a path needs it, since at most a quarter of the cells may be SLVT.
set dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set port_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.62
set max_fanout 24

# clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and M6
# at about 19, so clock wires are estimated as M5 from the tree on.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 55
set clock_max_skew 30

# bank clock tap
set bank_tap_root BUFx16f_ASAP7_75t_L
set bank_tap_buffer BUFx12f_ASAP7_75t_L

# timing repair after the tree
set hold_margin 8
set setup_margin 5

# repair on the routed wires
set route_setup_margin 2
set route_hold_margin 3

# fill, in both thresholds that the cells use
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
