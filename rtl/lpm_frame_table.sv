module lpm_frame_table (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        reset,
  input  logic [3:0]  frame_lead,
  input  logic        entry_write,
  input  logic        mask_write,
  input  logic [3:0]  write_entry,
  input  logic [31:0] write_data,
  output logic [31:0] entry_early,
  output logic [14:0] table_mask
);

  logic [31:0] entries [16];

  // entries are not reset and are written only through the lane clock gate
  always_ff @(posedge lane_clk) begin
    if (entry_write) begin
      entries[write_entry] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    entry_early <= entries[frame_lead];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_mask <= '0;
    end
    else if (mask_write) begin
      table_mask <= write_data[14:0];
    end
  end

endmodule
