rtl/lpm_pkg.sv
rtl/lpm_bank.sv
rtl/lpm_clock_gate.sv
rtl/lpm_cluster.sv
rtl/lpm_config_unit.sv
rtl/lpm_crossbar_lane.sv
rtl/lpm_ecc_log.sv
rtl/lpm_frame_table.sv
rtl/lpm_hub.sv
rtl/lpm_key_edge.sv
rtl/lpm_key_intake.sv
rtl/lpm_key_join.sv
rtl/lpm_key_queue.sv
rtl/lpm_lane.sv
rtl/lpm_placement.sv
rtl/lpm_popcount.sv
rtl/lpm_reset_pipe.sv
rtl/lpm_response_queue.sv
rtl/lpm_result_edge.sv
rtl/lpm_result_merge.sv
rtl/lpm_secded_correct.sv
rtl/lpm_secded_syndrome.sv
rtl/lpm_tile.sv
rtl/lpm_tile_config.sv
tb/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/lpm_cluster_tb.sv
