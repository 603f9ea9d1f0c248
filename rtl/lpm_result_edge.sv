module lpm_result_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  hub_valid,
  input  logic [57:0] hub_data,
  output logic [1:0]  result_valid,
  output logic [57:0] result_data
);

  // result_valid comes straight from a register, which clears at the first
  // edge at which rst_n is sampled low, so no port has a combinational path
  // to it. A result already in the register in the cycle in which rst_n
  // first falls still leaves.
  always_ff @(posedge clk) begin
    result_valid <= hub_valid & {2{rst_n}};
    result_data <= hub_data;
  end

endmodule
