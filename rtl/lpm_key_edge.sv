module lpm_key_edge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         key_valid,
  input  logic [159:0]       key_data,
  output logic               key_ready,
  input  logic               ready_next,
  output logic [1:0]         word_valid,
  output logic [1:0]         word_write,
  output logic               word_shift,
  output logic [159:0]       word_data,
  output logic [14:0]        first_table,
  output logic [14:0]        second_table,
  output logic               packet
);

  logic take;

  // key_ready comes straight from a register, so no port has a combinational
  // path to it. The register clears at the first edge at which rst_n is
  // sampled low, and rises again only once the hub's ready_next does.
  always_ff @(posedge clk) begin
    key_ready <= ready_next & rst_n;
  end

  // Words are taken at an edge at which key_ready and rst_n are both high. In
  // the cycle in which rst_n first falls key_ready can still be high, and a
  // word offered then is not taken.
  assign take = key_ready & rst_n;

  // A packet is a full beat with table 15 in word 0. word_shift is set when
  // word 1 comes alone and selects the intake's data, and word_write is a copy
  // of word_valid for the intake's ring, so word_valid drives only its counts.
  always_ff @(posedge clk) begin
    word_valid <= key_valid & {2{take}};
    word_write <= key_valid & {2{take}};
    word_shift <= (key_valid == 2'b10) & take;
    word_data <= key_data;
    packet <= (key_valid == 2'b11) & (key_data[79:76] == 4'hf);
  end

  // Tables of the intake's first and second word, one-hot, so the hub finds
  // their lanes with one AND-OR. Table 15 has no bit, because no lane admits it.
  always_ff @(posedge clk) begin
    first_table <= 15'(16'(1) << ((key_valid == 2'b10) ? key_data[159:156] : key_data[79:76]));
    second_table <= 15'(16'(1) << key_data[159:156]);
  end

endmodule
