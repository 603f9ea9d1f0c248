module lpm_key_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 81,
  parameter int GROUPS = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             join_first,
  input  logic             join_second,
  input  logic [WIDTH-1:0] first_word,
  input  logic [WIDTH-1:0] second_word,
  input  logic             grant,
  output logic [WIDTH-1:0] head,
  output logic             available,
  output logic             room_one,
  output logic             room_two,
  output logic             empty,
  output logic             pending
);

  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic [WIDTH-1:0] entries [DEPTH];
  logic             push_first;
  logic             push_second;
  logic             pop;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH+2:0] extended;
  logic [3:0]       change;
  logic [DEPTH-1:0] occupied_next;
  logic [1:0]       joining;

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] slot, int step);
    return (slot << step) | (slot >> (DEPTH - step));
  endfunction

  // words joined now are pushed in the next cycle, and a key granted now
  // leaves in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      push_first <= 1'b0;
      push_second <= 1'b0;
      pop <= 1'b0;
    end
    else begin
      push_first <= join_first;
      push_second <= join_second;
      pop <= grant;
    end
  end

  assign pending = push_first | push_second;

  // Occupancy as a thermometer, bit i set while the queue holds more than i
  // keys. The change of this cycle (-1 to 2) is decoded one-hot, so each next
  // bit is one AND-OR of the bits around it.
  assign extended = {1'b0, occupied, 2'b11};

  always_comb begin
    case ({push_first & push_second, push_first ^ push_second, pop})
      3'b001: change = 4'b0001;
      3'b011, 3'b000: change = 4'b0010;
      3'b010, 3'b101: change = 4'b0100;
      default: change = 4'b1000;
    endcase
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_next
    assign occupied_next[k] = |(change & {extended[k], extended[k + 1], extended[k + 2], extended[k + 3]});
  end

  // Room for the words that the join sends now, which arrive a cycle after
  // those being pushed. The key placed this cycle still counts, to keep the
  // join short. Room and the head's presence are registered from the join and
  // the grant of the cycle before.
  assign joining = {join_first & join_second, join_first ^ join_second};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      available <= 1'b0;
    end
    else begin
      occupied <= occupied_next;
      room_one <= ~(joining[1] ? occupied_next[DEPTH-3] : joining[0] ? occupied_next[DEPTH-2] : occupied_next[DEPTH-1]);
      room_two <= ~(joining[1] ? occupied_next[DEPTH-4] : joining[0] ? occupied_next[DEPTH-3] : occupied_next[DEPTH-2]);
      available <= grant ? occupied_next[1] : occupied_next[0];
    end
  end

  assign empty = ~occupied[0];

  // Ring of keys with one-hot pointers, so a pop moves no data. Each group of
  // bits has its own copy of the pointers and of the push and pop flags, to
  // keep the fanout of every select bit to the group width.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_WIDTH;
    localparam int SIZE = (WIDTH - LOW < GROUP_WIDTH) ? WIDTH - LOW : GROUP_WIDTH;

    logic             write_first;
    logic             write_alone;
    logic             write_both;
    logic             read;
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] read_slot;
    logic [SIZE-1:0]  part;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_first <= 1'b0;
        write_alone <= 1'b0;
        write_both <= 1'b0;
        read <= 1'b0;
        write_slot <= DEPTH'(1);
        read_slot <= DEPTH'(1);
      end
      else begin
        write_first <= join_first;
        write_alone <= join_second & ~join_first;
        write_both <= join_first & join_second;
        read <= grant;
        if (write_both) begin
          write_slot <= rotate(write_slot, 2);
        end
        else if (write_first || write_alone) begin
          write_slot <= rotate(write_slot, 1);
        end
        if (read) begin
          read_slot <= rotate(read_slot, 1);
        end
      end
    end

    // word 0 of the beat goes first when both join this lane
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (write_slot[i] && write_first) begin
          entries[i][LOW +: SIZE] <= first_word[LOW +: SIZE];
        end
        else if ((write_slot[i] && write_alone) || (write_slot[(i + DEPTH - 1) % DEPTH] && write_both)) begin
          entries[i][LOW +: SIZE] <= second_word[LOW +: SIZE];
        end
      end
    end

    always_comb begin
      part = '0;
      for (int i = 0; i < DEPTH; i++) begin
        part = part | (entries[i][LOW +: SIZE] & {SIZE{read_slot[i]}});
      end
    end

    assign head[LOW +: SIZE] = part;
  end

endmodule
