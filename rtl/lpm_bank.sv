module lpm_bank
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   read,
  input  logic                   write,
  input  logic [INDEX_WIDTH-1:0] address,
  input  logic [NODE_WIDTH-1:0]  write_data,
  output logic [NODE_WIDTH-1:0]  read_data,
  output logic                   read_valid
);

  logic enable;

  assign enable = read | write;

  fakeram_256x64 u_low (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram_256x64 u_high (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (enable)
  );

  // read data is only defined after a cycle with a read
  always_ff @(posedge clk) begin
    read_valid <= read;
  end

endmodule
