module lpm_secded_syndrome
  import lpm_pkg::*;
(
  input  logic [NODE_WIDTH-1:0]  node,
  output logic [CHECK_WIDTH-1:0] syndrome,
  output logic                   parity
);

  function automatic logic [NODE_DATA_WIDTH-1:0] covered_bits(logic [2:0] check_bit);
    logic [NODE_DATA_WIDTH-1:0] mask;
    for (int data_bit = 0; data_bit < NODE_DATA_WIDTH; data_bit++) begin
      mask[data_bit] = data_position(data_bit)[check_bit];
    end
    return mask;
  endfunction

  for (genvar check_bit = 0; check_bit < CHECK_WIDTH; check_bit++) begin : g_check
    localparam logic [NODE_DATA_WIDTH-1:0] COVERED = covered_bits(3'(check_bit));
    assign syndrome[check_bit] = ^(node[NODE_DATA_WIDTH-1:0] & COVERED) ^ node[CHECK_LSB + check_bit];
  end

  assign parity = ^node;

endmodule
