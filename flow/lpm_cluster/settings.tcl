# hardened tiles
set tile_master_name lpm_tile
set tile_count 8

# outline
# The band is held to band_fill of the M4 and M6 tracks that global routing
# leaves after the platform's layer adjustment (grt_adjustment).
set band_layers {M4 M6}
set grt_adjustment 0.25
set band_fill 0.80
set edge_rows 10
set tile_channel 10.0
set tile_channel_max 12.0
set macro_halo 2.0

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# regions
# The hub fences (control and one per lane) are filled to hub_density, which
# leaves the crossbar room for its wiring. The stream edge registers sit in
# a strip edge_offset from the west pins, past the port buffers.
set lanes 4
set lane_pattern {u_hub.g_lane\[%d\].*}
set hub_patterns {u_hub.*}
set edge_patterns {u_key_edge.* u_result_edge.*}
set sequential_masters {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}
set hub_density 0.35
set edge_density 0.40
set edge_offset 6.0

# ports
set pin_layer M4
set pin_depth 0.5
set pin_group_gap 8.0

# power grid
set m5_strap_pitch 10.8
set m6_strap_pitch 21.6
set m7_strap_pitch 10.8
set m8_strap_pitch 21.6
set m9_strap_pitch 21.6

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 8
set tile_scan_chains 4

# cells
# DFFHQx4 has no scan twin and the weak xp cells are barred as on the platform.
# SLVT is allowed here because the hub's intake paths need it (at most a
# quarter of the cells may be SLVT).
set dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set port_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.60
set max_fanout 24
