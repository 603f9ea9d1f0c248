module lpm_tile_config
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    command_valid,
  input  logic [CONFIG_WIDTH-1:0] command_data,
  input  logic [LANES-1:0]        lane_reading,
  output logic [LANES-1:0]        lane_writing,
  output logic [INDEX_WIDTH-1:0]  write_index,
  output logic [NODE_WIDTH-1:0]   write_data,
  output logic [LANES-1:0]        log_capture,
  output logic [LANES-1:0]        log_clear,
  output logic                    acknowledge
);

  logic [3:0]             command;
  logic [1:0]             command_lane;
  logic                   header;
  logic                   receiving;
  logic [1:0]             beat;
  logic                   last_beat;
  logic                   pending;
  logic [1:0]             write_lane;

  assign command = command_data[COMMAND_MSB:COMMAND_LSB];
  assign command_lane = command_data[COMMAND_LANE_MSB:COMMAND_LANE_LSB];
  assign header = command_valid & ~receiving;
  assign last_beat = command_valid & receiving & (beat == 2'(NODE_BEATS - 1));

  // log commands act in the cycle after the header arrives
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign log_capture[lane] = header & (command == COMMAND_LOG_CAPTURE) & (command_lane == 2'(lane));
    assign log_clear[lane] = header & (command == COMMAND_LOG_CLEAR) & (command_lane == 2'(lane));
    assign lane_writing[lane] = pending & (write_lane == 2'(lane)) & ~lane_reading[lane];
  end

  // command state
  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= (header & (command != COMMAND_NODE_WRITE)) | (|lane_writing);

      if (header & (command == COMMAND_NODE_WRITE)) begin
        receiving <= 1'b1;
      end
      else if (last_beat) begin
        receiving <= 1'b0;
      end

      if (last_beat) begin
        pending <= 1'b1;
      end
      else if (|lane_writing) begin
        pending <= 1'b0;
      end
    end
  end

  // node assembly, beats arrive low word first
  always_ff @(posedge clk) begin
    if (header) begin
      write_lane <= command_lane;
      write_index <= command_data[COMMAND_INDEX_MSB:COMMAND_INDEX_LSB];
      beat <= '0;
    end
    else if (command_valid) begin
      write_data <= {command_data, write_data[NODE_WIDTH-1:CONFIG_WIDTH]};
      beat <= beat + 1'b1;
    end
  end

endmodule
