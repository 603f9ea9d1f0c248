module lpm_result_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  hub_valid,
  input  logic [57:0] hub_data,
  output logic [1:0]  result_valid,
  output logic [57:0] result_data
);

  logic [1:0] valid;

  always_ff @(posedge clk) begin
    valid <= hub_valid;
    result_data <= hub_data;
  end

  assign result_valid = valid & {2{rst_n}};

endmodule
