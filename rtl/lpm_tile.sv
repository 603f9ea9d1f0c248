module lpm_tile
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES*CONTEXT_WIDTH-1:0] ctx_in,
  output logic [LANES*CONTEXT_WIDTH-1:0] ctx_out,
  input  logic                           cfg_valid,
  input  logic [CONFIG_WIDTH-1:0]        cfg_data,
  output logic                           cfg_ack,
  output logic [CONFIG_READ_WIDTH-1:0]   cfg_rdata,
  input  logic [TILE_WIDTH-1:0]          tile_id,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     scan_out
);

  logic                       reset;
  logic [TILE_WIDTH-1:0]      tile_number;
  logic                       command_valid;
  logic [CONFIG_WIDTH-1:0]    command_data;
  logic [LANES-1:0]           lane_reading;
  logic [LANES-1:0]           lane_writing;
  logic [INDEX_WIDTH-1:0]     write_index;
  logic [NODE_WIDTH-1:0]      write_data;
  logic [LANES-1:0]           log_capture;
  logic [LANES-1:0]           log_clear;
  logic [LOG_FIELD_WIDTH-1:0] log_value [LANES];
  logic [LOG_FIELD_WIDTH-1:0] read_value;

  // input registers
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    tile_number <= tile_id;
    command_valid <= cfg_valid & ~reset;
    command_data <= cfg_data;
  end

  lpm_tile_config u_config (
    .clk           (clk),
    .reset         (reset),
    .command_valid (command_valid),
    .command_data  (command_data),
    .lane_reading  (lane_reading),
    .lane_writing  (lane_writing),
    .write_index   (write_index),
    .write_data    (write_data),
    .log_capture   (log_capture),
    .log_clear     (log_clear),
    .acknowledge   (cfg_ack)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lpm_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .tile_number (tile_number),
      .lane_in     (ctx_in[CONTEXT_WIDTH*lane +: CONTEXT_WIDTH]),
      .lane_out    (ctx_out[CONTEXT_WIDTH*lane +: CONTEXT_WIDTH]),
      .reading     (lane_reading[lane]),
      .writing     (lane_writing[lane]),
      .write_index (write_index),
      .write_data  (write_data),
      .log_capture (log_capture[lane]),
      .log_clear   (log_clear[lane]),
      .log_field   (command_data[COMMAND_FIELD_MSB:COMMAND_FIELD_LSB]),
      .log_value   (log_value[lane])
    );
  end

  // log read data, valid with the acknowledge of a log read
  always_ff @(posedge clk) begin
    read_value <= log_value[command_data[COMMAND_LANE_MSB:COMMAND_LANE_LSB]];
  end

  assign cfg_rdata = CONFIG_READ_WIDTH'(read_value);

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
