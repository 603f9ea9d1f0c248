module lpm_secded_correct
  import lpm_pkg::*;
(
  input  logic [NODE_DATA_WIDTH-1:0] data,
  input  logic [CHECK_WIDTH-1:0]     syndrome,
  output logic [NODE_DATA_WIDTH-1:0] corrected
);

  // a double error may flip one more bit here, which is harmless because the node is then uncorrectable
  for (genvar data_bit = 0; data_bit < NODE_DATA_WIDTH; data_bit++) begin : g_bit
    localparam logic [CHECK_WIDTH-1:0] POSITION = data_position(data_bit);
    assign corrected[data_bit] = data[data_bit] ^ (syndrome == POSITION);
  end

endmodule
