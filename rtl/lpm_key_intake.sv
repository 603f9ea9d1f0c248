module lpm_key_intake
  import lpm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             word_valid,
  input  logic [1:0]             word_write,
  input  logic                   word_shift,
  input  logic [159:0]           word_data,
  input  logic [14:0]            first_table,
  input  logic [14:0]            second_table,
  input  logic                   packet,
  input  logic [LANES-1:0][14:0] table_mask,
  input  logic [LANES-1:0]       lane_open,
  input  logic [LANES-1:0][14:0] mask_next,
  input  logic [LANES-1:0]       open_next,
  input  logic [1:0]             pop_count,
  output logic [1:0]             head_valid,
  output logic [1:0]             head_header,
  output logic [1:0][LANES-1:0]  head_target,
  output logic [1:0]             head_unadmitted,
  output logic [1:0][79:0]       head_word,
  output logic                   room
);

  localparam int WIDTH = 81;
  localparam int CONTROL_WIDTH = LANES + 2;
  localparam int GROUP_WIDTH = 20;
  localparam int GROUPS = 80 / GROUP_WIDTH;

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [14:0]              entry_table [DEPTH];
  logic [CONTROL_WIDTH-1:0] entry_control [DEPTH];
  logic [DEPTH-1:0]         write_slot;
  logic [DEPTH-1:0]         read_slot [GROUPS + 2];
  logic [DEPTH-1:0]         occupied;
  logic [3:0]               held;
  logic [DEPTH-1:0]         filled;
  logic [DEPTH-1:0]         before_pop [3];
  logic                     push_first;
  logic                     push_second;
  logic                     write_first;
  logic                     write_second;
  logic [WIDTH-1:0]         first_word;
  logic [WIDTH-1:0]         second_word;
  logic [CONTROL_WIDTH-1:0] first_control;
  logic [CONTROL_WIDTH-1:0] second_control;
  logic [CONTROL_WIDTH-1:0] first_stored;
  logic [CONTROL_WIDTH-1:0] second_stored;
  logic [CONTROL_WIDTH-1:0] stored_control [4];
  logic [CONTROL_WIDTH-1:0] next_control [4];
  logic [CONTROL_WIDTH-1:0] head_control [2];

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] slot, int step);
    return (slot << step) | (slot >> (DEPTH - step));
  endfunction

  // lanes a word may join, or every open lane for a table that none admits
  function automatic logic [CONTROL_WIDTH-1:0] control_of(logic header, logic [14:0] lookup_table, logic [LANES-1:0][14:0] masks, logic [LANES-1:0] open_lanes);
    logic [LANES-1:0] admit;
    logic             unadmitted;

    for (int lane = 0; lane < LANES; lane++) begin
      admit[lane] = |(lookup_table & masks[lane]);
    end
    unadmitted = ~|admit;
    return {header, unadmitted, unadmitted ? open_lanes : admit};
  endfunction

  // word 1 alone moves up to the first position
  assign push_first = |word_valid;
  assign push_second = &word_valid;
  assign write_first = |word_write;
  assign write_second = &word_write;
  assign first_word = word_shift ? {1'b0, word_data[159:80]} : {packet, word_data[79:0]};
  assign second_word = {1'b0, word_data[159:80]};

  assign first_control = control_of(packet, first_table, table_mask, lane_open);
  assign second_control = control_of(1'b0, second_table, table_mask, lane_open);
  assign first_stored = control_of(packet, first_table, mask_next, open_next);
  assign second_stored = control_of(1'b0, second_table, mask_next, open_next);

  // Ring of words, written in arrival order. The control of every stored word
  // is formed again in every cycle from the masks of the next cycle, so it is
  // always that of the current masks.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_first && write_slot[i]) begin
        entries[i] <= first_word;
        entry_table[i] <= first_table;
        entry_control[i] <= first_stored;
      end
      else if (write_second && write_slot[(i + DEPTH - 1) % DEPTH]) begin
        entries[i] <= second_word;
        entry_table[i] <= second_table;
        entry_control[i] <= second_stored;
      end
      else begin
        entry_control[i] <= control_of(entries[i][80], entry_table[i], mask_next, open_next);
      end
    end
  end

  // Occupancy as a thermometer, bit i set while the ring holds more than i
  // words. held is a copy of it for the selects of the controls.
  assign filled = push_second ? {occupied[DEPTH-3:0], 2'b11} : push_first ? {occupied[DEPTH-2:0], 1'b1} : occupied;

  for (genvar taken = 0; taken < 3; taken++) begin : g_filled
    assign before_pop[taken] = filled >> taken;
  end

  // The read pointer is one-hot. Each pair of controls and each GROUP_WIDTH
  // bits of the head words read through a copy of their own, to keep the
  // fanout of every select bit small.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      occupied <= '0;
      held <= '0;
      head_valid <= '0;
      for (int copy = 0; copy < GROUPS + 2; copy++) begin
        read_slot[copy] <= DEPTH'(1);
      end
    end
    else begin
      if (push_second) begin
        write_slot <= rotate(write_slot, 2);
      end
      else if (push_first) begin
        write_slot <= rotate(write_slot, 1);
      end
      case (pop_count)
        2'd2: begin
          occupied <= before_pop[2];
          held <= before_pop[2][3:0];
          head_valid <= before_pop[2][1:0];
          for (int copy = 0; copy < GROUPS + 2; copy++) begin
            read_slot[copy] <= rotate(read_slot[copy], 2);
          end
        end
        2'd1: begin
          occupied <= before_pop[1];
          held <= before_pop[1][3:0];
          head_valid <= before_pop[1][1:0];
          for (int copy = 0; copy < GROUPS + 2; copy++) begin
            read_slot[copy] <= rotate(read_slot[copy], 1);
          end
        end
        default: begin
          occupied <= before_pop[0];
          held <= before_pop[0][3:0];
          head_valid <= before_pop[0][1:0];
        end
      endcase
    end
  end

  // head words straight from the ring
  for (genvar position = 0; position < 2; position++) begin : g_word
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [DEPTH-1:0]       slot;
      logic [GROUP_WIDTH-1:0] part;

      assign slot = rotate(read_slot[group + 2], position);

      always_comb begin
        part = '0;
        for (int i = 0; i < DEPTH; i++) begin
          part = part | (entries[i][GROUP_WIDTH * group +: GROUP_WIDTH] & {GROUP_WIDTH{slot[i]}});
        end
      end

      assign head_word[position][GROUP_WIDTH * group +: GROUP_WIDTH] = part;
    end
  end

  // controls of the next four words, formed before the pop count is known so
  // that the join only picks one
  for (genvar position = 0; position < 4; position++) begin : g_next
    logic [DEPTH-1:0] slot;

    assign slot = rotate(read_slot[position / 2], position);

    always_comb begin
      stored_control[position] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        stored_control[position] = stored_control[position] | (entry_control[i] & {CONTROL_WIDTH{slot[i]}});
      end
    end

    if (position == 0) begin : g_first
      assign next_control[position] = held[0] ? stored_control[0] : first_control;
    end
    else begin : g_later
      assign next_control[position] = held[position] ? stored_control[position] : held[position - 1] ? first_control : second_control;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 2; position++) begin
      case (pop_count)
        2'd2: head_control[position] <= next_control[position + 2];
        2'd1: head_control[position] <= next_control[position + 1];
        default: head_control[position] <= next_control[position];
      endcase
    end
  end

  // six words can still arrive after this count is seen: two in the edge
  // registers and two in each of the next two cycles
  assign room = ~occupied[DEPTH - 6];

  for (genvar position = 0; position < 2; position++) begin : g_head
    assign head_header[position] = head_control[position][LANES + 1];
    assign head_unadmitted[position] = head_control[position][LANES];
    assign head_target[position] = head_control[position][LANES-1:0];
  end

endmodule
