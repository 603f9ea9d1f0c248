module lpm_frame_table (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        reset,
  input  logic [15:0] frame_lead,
  input  logic        entry_write,
  input  logic        mask_write,
  input  logic        mask_load,
  input  logic [3:0]  write_entry,
  input  logic [31:0] write_data,
  output logic [31:0] entry_early,
  output logic [14:0] table_mask,
  output logic        lane_open,
  output logic [14:0] mask_next,
  output logic        open_next
);

  logic [31:0] entries [16];
  logic [31:0] entry_next;

  // entries are not reset and are written only through the lane clock gate
  always_ff @(posedge lane_clk) begin
    if (entry_write) begin
      entries[write_entry] <= write_data;
    end
  end

  // the frame counter is one-hot, so the read is one AND-OR
  always_comb begin
    entry_next = '0;
    for (int e = 0; e < 16; e++) begin
      entry_next = entry_next | (entries[e] & {32{frame_lead[e]}});
    end
  end

  always_ff @(posedge clk) begin
    entry_early <= entry_next;
  end

  // lane_open is set exactly while the mask is not 0
  always_ff @(posedge clk) begin
    if (reset) begin
      table_mask <= '0;
      lane_open <= 1'b0;
    end
    else if (mask_write) begin
      table_mask <= write_data[14:0];
      lane_open <= |write_data[14:0];
    end
  end

  // The mask of the next cycle, loaded a cycle ahead of the mask, for the
  // controls that the intake keeps for its words. It lags a reset by a cycle,
  // which is harmless because the intake is empty then.
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_next <= '0;
      open_next <= 1'b0;
    end
    else if (mask_load) begin
      mask_next <= write_data[14:0];
      open_next <= |write_data[14:0];
    end
  end

endmodule
