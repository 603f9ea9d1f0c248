module lpm_cluster
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   key_valid,
  output logic         key_ready,
  input  logic [159:0] key_data,
  output logic [1:0]   result_valid,
  output logic [57:0]  result_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TILES = 8;
  localparam int HUB_RESETS = LANES + 3;

  logic [HUB_RESETS-1:0]                     hub_reset;
  logic [TILES-1:0]                          tile_rst_n;
  logic                                      cluster_ready;
  logic                                      ready_next;
  logic [1:0]                                word_valid;
  logic [1:0]                                word_write;
  logic                                      word_shift;
  logic [159:0]                              word_data;
  logic [14:0]                               first_table;
  logic [14:0]                               second_table;
  logic                                      packet;
  logic [TILES-1:0][LANES*CONTEXT_WIDTH-1:0] tile_ctx_out;
  logic [TILES-1:0][LANES*CONTEXT_WIDTH-1:0] tile_ctx_in;
  logic [TILES-1:0]                          cfg_valid;
  logic [31:0]                               cfg_data;
  logic [TILES-1:0]                          cfg_ack;
  logic [TILES-1:0][15:0]                    cfg_rdata;
  logic [1:0]                                hub_result_valid;
  logic [57:0]                               hub_result_data;
  logic [TILES-1:0][3:0]                     tile_scan_out;
  logic [TILES-1:0][3:0]                     tile_scan_in;
  logic [TILES-1:0]                          scan_entry;

  lpm_reset_pipe #(
    .TILES      (TILES),
    .HUB_RESETS (HUB_RESETS)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .hub_reset     (hub_reset),
    .tile_rst_n    (tile_rst_n),
    .cluster_ready (cluster_ready)
  );

  // west edge
  lpm_key_edge u_key_edge (
    .clk        (clk),
    .rst_n      (rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_ready  (key_ready),
    .ready_next (ready_next),
    .word_valid (word_valid),
    .word_write (word_write),
    .word_shift (word_shift),
    .word_data  (word_data),
    .first_table  (first_table),
    .second_table (second_table),
    .packet     (packet)
  );

  lpm_result_edge u_result_edge (
    .clk          (clk),
    .rst_n        (rst_n),
    .hub_valid    (hub_result_valid),
    .hub_data     (hub_result_data),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  lpm_hub #(
    .TILES (TILES)
  ) u_hub (
    .clk           (clk),
    .reset         (hub_reset),
    .scan_en       (scan_en),
    .cluster_ready (cluster_ready),
    .word_valid    (word_valid),
    .word_write    (word_write),
    .word_shift    (word_shift),
    .word_data     (word_data),
    .first_table   (first_table),
    .second_table  (second_table),
    .packet        (packet),
    .ready_next    (ready_next),
    .tile_ctx_out  (tile_ctx_out),
    .tile_ctx_in   (tile_ctx_in),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .result_valid  (hub_result_valid),
    .result_data   (hub_result_data)
  );

  // tiles
  lpm_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .ctx_in    (tile_ctx_in[0]),
    .ctx_out   (tile_ctx_out[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .tile_id   (3'd0),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  lpm_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .ctx_in    (tile_ctx_in[1]),
    .ctx_out   (tile_ctx_out[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .tile_id   (3'd1),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );

  lpm_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .ctx_in    (tile_ctx_in[2]),
    .ctx_out   (tile_ctx_out[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .tile_id   (3'd2),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );

  lpm_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .ctx_in    (tile_ctx_in[3]),
    .ctx_out   (tile_ctx_out[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .tile_id   (3'd3),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );

  lpm_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .ctx_in    (tile_ctx_in[4]),
    .ctx_out   (tile_ctx_out[4]),
    .cfg_valid (cfg_valid[4]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[4]),
    .cfg_rdata (cfg_rdata[4]),
    .tile_id   (3'd4),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );

  lpm_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .ctx_in    (tile_ctx_in[5]),
    .ctx_out   (tile_ctx_out[5]),
    .cfg_valid (cfg_valid[5]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[5]),
    .cfg_rdata (cfg_rdata[5]),
    .tile_id   (3'd5),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );

  lpm_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .ctx_in    (tile_ctx_in[6]),
    .ctx_out   (tile_ctx_out[6]),
    .cfg_valid (cfg_valid[6]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[6]),
    .cfg_rdata (cfg_rdata[6]),
    .tile_id   (3'd6),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );

  lpm_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .ctx_in    (tile_ctx_in[7]),
    .ctx_out   (tile_ctx_out[7]),
    .cfg_valid (cfg_valid[7]),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack[7]),
    .cfg_rdata (cfg_rdata[7]),
    .tile_id   (3'd7),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );

  // scan chain k through the four chains of tile k
  // The entry register splits the way from the west-edge pin scan_in[k] to
  // tile k, up to 800 um, into two cycles. The top's own registers are
  // stitched in layout between the last tile chain and scan_out[k].
  always_ff @(posedge clk) begin
    scan_entry <= scan_in;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_scan
    assign tile_scan_in[tile] = {tile_scan_out[tile][2:0], scan_entry[tile]};
    assign scan_out[tile]     = tile_scan_out[tile][3];
  end

endmodule
