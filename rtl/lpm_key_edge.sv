module lpm_key_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   key_valid,
  input  logic [159:0] key_data,
  output logic         key_ready,
  input  logic         ready_next,
  output logic [1:0]   word_valid,
  output logic [159:0] word_data,
  output logic         packet
);

  logic ready;

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  assign key_ready = ready & rst_n;

  // a packet is a full beat with table 15 in word 0
  always_ff @(posedge clk) begin
    word_valid <= key_valid & {2{key_ready}};
    word_data <= key_data;
    packet <= (key_valid == 2'b11) & (key_data[79:76] == 4'hf);
  end


endmodule
