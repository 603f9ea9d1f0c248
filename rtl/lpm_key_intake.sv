module lpm_key_intake
  import lpm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             word_valid,
  input  logic [159:0]           word_data,
  input  logic                   packet,
  input  logic [LANES-1:0][14:0] table_mask,
  input  logic [1:0]             pop_count,
  output logic [1:0]             head_valid,
  output logic [1:0]             head_header,
  output logic [1:0][LANES-1:0]  head_target,
  output logic [1:0]             head_unadmitted,
  output logic [1:0][79:0]       head_word,
  output logic                   room
);

  localparam int RING_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = RING_WIDTH + 1;
  localparam int WIDTH = 81;
  localparam int CONTROL_WIDTH = LANES + 2;

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [RING_WIDTH-1:0] write_pointer;
  logic [RING_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     push_first;
  logic                     push_second;
  logic [WIDTH-1:0]         first_word;
  logic [WIDTH-1:0]         second_word;
  logic [LANES-1:0]         mask_nonzero;
  logic [CONTROL_WIDTH-1:0] stored_control [4];
  logic [CONTROL_WIDTH-1:0] first_control;
  logic [CONTROL_WIDTH-1:0] second_control;
  logic [CONTROL_WIDTH-1:0] next_control [2][3];
  logic [CONTROL_WIDTH-1:0] head_control [2];

  // word 1 alone moves up to the first position
  assign push_first = |word_valid;
  assign push_second = &word_valid;
  assign first_word = word_valid[0] ? {packet, word_data[79:0]} : {1'b0, word_data[159:80]};
  assign second_word = {1'b0, word_data[159:80]};

  // ring of words, written in arrival order
  always_ff @(posedge clk) begin
    if (push_first) begin
      entries[write_pointer] <= first_word;
    end
    if (push_second) begin
      entries[write_pointer + 1'b1] <= second_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      write_pointer <= write_pointer + RING_WIDTH'(push_first) + RING_WIDTH'(push_second);
      read_pointer <= read_pointer + RING_WIDTH'(pop_count);
      count <= count - COUNT_WIDTH'(pop_count) + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second);
    end
  end

  assign head_valid = {count > COUNT_WIDTH'(1), count != '0};
  assign head_word[0] = entries[read_pointer][79:0];
  assign head_word[1] = entries[read_pointer + 1'b1][79:0];

  // six words can still arrive after this count is seen: two in the edge
  // registers and two in each of the next two cycles
  assign room = count <= COUNT_WIDTH'(DEPTH - 6);

  // lanes a word may join, or every open lane for a table that none admits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign mask_nonzero[lane] = |table_mask[lane];
  end

  function automatic logic [CONTROL_WIDTH-1:0] control_of(logic [WIDTH-1:76] word, logic [LANES-1:0][14:0] masks, logic [LANES-1:0] open_lanes);
    logic [LANES-1:0] admit;
    logic             unadmitted;

    // table 15 is admitted by no lane
    for (int lane = 0; lane < LANES; lane++) begin
      admit[lane] = {1'b0, masks[lane]}[word[79:76]];
    end
    unadmitted = ~|admit;
    return {word[80], unadmitted, unadmitted ? open_lanes : admit};
  endfunction

  // controls of the next two heads for each pop count, formed before the pop
  // count is known so that the join only picks one
  for (genvar offset = 0; offset < 4; offset++) begin : g_stored
    assign stored_control[offset] = control_of(entries[read_pointer + RING_WIDTH'(offset)][WIDTH-1:76], table_mask, mask_nonzero);
  end

  assign first_control = control_of(first_word[WIDTH-1:76], table_mask, mask_nonzero);
  assign second_control = control_of(second_word[WIDTH-1:76], table_mask, mask_nonzero);

  for (genvar taken = 0; taken < 3; taken++) begin : g_next
    assign next_control[0][taken] = (count > COUNT_WIDTH'(taken)) ? stored_control[taken] : first_control;
    assign next_control[1][taken] = (count > COUNT_WIDTH'(taken + 1)) ? stored_control[taken + 1] : (count == COUNT_WIDTH'(taken + 1)) ? first_control : second_control;
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 2; position++) begin
      head_control[position] <= (pop_count == 2'd2) ? next_control[position][2] : (pop_count == 2'd1) ? next_control[position][1] : next_control[position][0];
    end
  end

  for (genvar position = 0; position < 2; position++) begin : g_head
    assign head_header[position] = head_control[position][LANES + 1];
    assign head_unadmitted[position] = head_control[position][LANES];
    assign head_target[position] = head_control[position][LANES-1:0];
  end

endmodule
