create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# key stream
set_input_delay {*}$outside -max 320 [get_ports {key_valid* key_data*}]
set_input_delay {*}$outside -min 0 [get_ports {key_valid* key_data*}]
set_output_delay {*}$outside -max 285 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# result stream
set_output_delay {*}$outside -max 285 [get_ports {result_valid* result_data*}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid* result_data*}]

# reset
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 320 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 285 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
