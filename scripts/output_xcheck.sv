// bound into the cluster testbench for the four-state runs. The testbench checks
// key_ready and result_valid itself, so only scan_out is added here.
module output_xcheck (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] scan_out
);

  // scan_out is judged only once a low rst_n has been seen, even where rst_n
  // starts high
  bit reset_seen = 1'b0;
  bit released = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;
    else if (reset_seen)
      released <= 1'b1;

  a_scan_out_known: assert property (@(posedge clk) released |-> !$isunknown(scan_out))
    else $error("scan_out %b unknown after reset", scan_out);

endmodule

bind lpm_cluster_tb output_xcheck u_output_xcheck (
  .clk(clk),
  .rst_n(rst_n),
  .scan_out(scan_out)
);
