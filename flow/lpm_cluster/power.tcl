add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and band straps
# M6 straps are counted to stay inside the band. Further north they would
# cross the channel where the upper northwest tiles' ports climb from M5 to M7.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_offset [expr {$band_bottom - $core_bottom + 2.0}]
set m6_count [expr {int(($band_top - $band_bottom - 4.0) / $m6_strap_pitch) + 1}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch \
    -offset $m6_offset -number_of_straps $m6_count

# upper grid over the whole L, M7 north-south over tiles and band
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width \
    -spacing [expr {$m8_strap_pitch / 2 - $upper_strap_width}] -pitch $m8_strap_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width \
    -spacing [expr {$m9_strap_pitch / 2 - $upper_strap_width}] -pitch $m9_strap_pitch -offset 4.0

# The default via arrays above M6 break the kit's cut spacing, so V6 and V8
# get wider cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 {*}$m89_via_limit

# tiles
# Each tile has its supply pins on M6. The top's M7 straps cross them, so the
# tile grid adds only the vias.
define_pdn_grid -name tiles -macro -cells $tile_master_name -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
