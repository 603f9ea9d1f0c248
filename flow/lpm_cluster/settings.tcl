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
# The scan entry registers are port registers too. Left to the placer, one
# sat 250 ps of repeaters from its scan_in pin.
set edge_patterns {u_key_edge.* u_result_edge.* scan_entry*}
proc is_edge_name {name} {
    foreach pattern $::edge_patterns {
        if {[string match $pattern [string map {\\ {}} $name]]} { return 1 }
    }
    return 0
}
set sequential_masters {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}
set hub_density 0.35
set edge_density 0.40
set edge_offset 6.0

# ports
set pin_layer M4
set pin_depth 0.5
set pin_group_gap 8.0

# power grid
# The platform gives M8 and M9 no resistance, which stops any drop analysis, so
# they take the values of the extraction rules.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
# Band straps. With M5 every 10.8 um and M6 every 21.6 um a net, the own
# probe (ir_probe.tcl) put 10 of the band's 17 mV in the cell rails and 6 in
# the M5 straps, around the clock leaf buffers: a rail point then lies up to
# 5.4 um from its strap, and an M5 strap up to 10.8 um from M6. Halving both
# pitches took the probe's worst drop to 5 mV.
set m5_strap_width 0.12
set m5_strap_offset 1.5
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 10.8
# M7 straps stand in pairs, VSS and then VDD 0.3 um apart. Sign-off's solver draws a hardened
# tile's current from the middle of each of its M6 supply pins (its current
# report shows it), so with interleaved straps the tiles' pins read 14 to
# 16 mV: the current ran along the tile's thin M6 pins to the next strap.
# In OpenROAD's solver, on a trial grid with only the tiles drawing, the
# tiles' worst drop fell from 17.3 (VDD) and 15.7 mV (VSS) to 9.2 and
# 10.3 mV with these 0.544 um pairs, and sign-off then read 1.41% and 1.58%
# (run top_signoff_6). Pairs of 1.0 um read 7.5 mV but took a fifth of M7
# and doubled global-route overflow. The tiles' centres lie 3.08 to 3.94 um
# past a multiple of the pitch, and the pair's two centre lines are 0.844 um
# apart, so no offset brings both nets nearer than 0.854 um to every tile.
# This offset does that, with the VSS line 3.088 um past the pitch. The
# floorplan check holds each tile to m7_tile_reach, so a moved tile fails it
# until the offset is set again.
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 0.388
set m7_strap_spacing 0.3
# farthest a net's nearest M7 strap may run from a tile's centre
set m7_tile_reach 0.9
# M8 and M9 carry the bumps' current across the tiles, which draw about
# 3 W/mm2. At a strap of each net every 21.6 um the top's drop was 4.7%, most
# of it along these straps, so they stand every 5.4 um, and a bump's pad
# covers three straps of its net. Straps of 1.6 um keep the 1.0 um spacing
# of wide metal and stay under the 1.805 um width that asks for two cuts.
set upper_strap_width 1.6
set m8_strap_pitch 5.4
# Full via arrays at every M8-M9 crossing made 4.4 million cuts, which slowed
# every check that reads the grid. Six by six cuts a crossing there cost
# about 0.6 mV on the tiles in the trial; the M7-M8 vias, which carry each
# tile's current up from its centre, keep full arrays.
set m89_via_limit {-max_rows 6 -max_columns 6}
set m9_strap_pitch 5.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_layer_range M2-M7
set route_adjustment $grt_adjustment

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
# The top's long wires run in the band on M4 and M6 and climb on M5 and M7,
# so wires are estimated on those layers rather than the platform's average.
set place_density 0.60
set max_fanout 24
set signal_wire_layers {M4 M5 M6 M7}

# clock tree
# The tiles are sinks of the same tree. Their Liberty views carry the insertion
# delay inside the tile, which the tree builder balances against the top's
# registers, so a tile's clock pin is reached that much earlier.
set macro_master_name $tile_master_name
set clock_wire_layer M5
# The trunk runs some 470 um from the clock pin to the middle of the tiles and
# the band. With buffers up to BUFx12f its stages were 130 um long with 100 ps
# edges at their inputs, so the larger buffers are allowed too.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 55
set clock_max_skew 30
set edge_clock_buffer BUFx4_ASAP7_75t_L

# timing repair after the tree
# The flow's timer reads the paths from rst_n to key_ready and result_valid as
# missing once the tree is built, and repair that went by them stopped with
# crossbar paths open.
set hold_margin 8
set setup_margin 10
set repair_close_reachable 1

# repair on the routed wires
# Sign-off read two tile-to-hub paths (a 36 fF wire behind an INVx1) 8 ps
# slower than the flow's extraction did, so repair on the routed wires, and
# before it on the global routes, keeps 10 ps of setup in hand.
set route_setup_margin 10
set route_hold_margin 3

# slew target of the repair on extracted wires, in percent below each limit
set route_slew_margin 10

# fill, in the three thresholds that the cells use
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# own IR probe (ir_probe.tcl): each tile draws the power of its sign-off run
# tile_signoff_6; the top's cells take a global activity
set supply_volts 0.7
set tile_power_w 0.04156
set ir_activity 0.2
set ir_source_size 1.6
