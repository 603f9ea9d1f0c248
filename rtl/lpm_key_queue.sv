module lpm_key_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] first_word,
  input  logic [WIDTH-1:0] second_word,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             available,
  output logic             room_one,
  output logic             room_two,
  output logic             empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [COUNT_WIDTH:0]   filled;

  assign remaining = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end
    else begin
      count <= remaining + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] shifted;

    if (i + 1 < DEPTH) begin : g_next
      assign shifted = pop ? entries[i + 1] : entries[i];
    end
    else begin : g_last
      assign shifted = entries[i];
    end

    always_ff @(posedge clk) begin
      if (COUNT_WIDTH'(i) < remaining) begin
        entries[i] <= shifted;
      end
      else if (COUNT_WIDTH'(i) == remaining) begin
        if (push_first) begin
          entries[i] <= first_word;
        end
      end
      else if (COUNT_WIDTH'(i) == remaining + 1'b1) begin
        if (push_second) begin
          entries[i] <= second_word;
        end
      end
    end
  end

  // room for the words that the join sends now, which arrive a cycle after
  // those being pushed. The key placed this cycle still counts, to keep the
  // join short.
  assign filled = {1'b0, count} + (COUNT_WIDTH + 1)'(push_first) + (COUNT_WIDTH + 1)'(push_second);
  assign room_one = filled < (COUNT_WIDTH + 1)'(DEPTH);
  assign room_two = filled < (COUNT_WIDTH + 1)'(DEPTH - 1);
  assign head = entries[0];
  assign available = remaining != '0;
  assign empty = count == '0;

endmodule
