create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the bank memory has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan shift enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each port is registered on both sides. Of the hop's port cycle the tile keeps a
# quarter (177 ps) from pin to register and the top owns the other 532 ps for its
# wire and repeaters, so 532 ps stand outside every port.

# context lanes
set_input_delay {*}$outside -max 532 [get_ports ctx_in*]
set_input_delay {*}$outside -min 0 [get_ports ctx_in*]
set_output_delay {*}$outside -max 532 [get_ports ctx_out*]
set_output_delay {*}$outside -min 0 [get_ports ctx_out*]

# configuration bus
set_input_delay {*}$outside -max 532 [get_ports {cfg_valid cfg_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_data*}]
set_output_delay {*}$outside -max 532 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# reset and tile number
# tile_id is tied to a different constant at each copy, so it is static in use, but it
# keeps the ordinary budget because it only feeds the tile's input register.
set_input_delay {*}$outside -max 532 [get_ports {rst_n tile_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id*}]

# scan
set_input_delay {*}$outside -max 532 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 532 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
