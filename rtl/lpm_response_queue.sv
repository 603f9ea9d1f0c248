module lpm_response_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [27:0] push_word,
  output logic        staged,
  output logic        room,
  input  logic        depart,
  output logic [28:0] head,
  output logic        available
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [27:0]            staged_word;
  logic [27:0]            entries [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] remaining;

  // a word is staged for one cycle, the cycle whose placement slot it takes
  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end
    else begin
      staged <= push;
    end
  end

  always_ff @(posedge clk) begin
    staged_word <= push_word;
  end

  assign remaining = count - COUNT_WIDTH'(depart);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end
    else begin
      count <= remaining + COUNT_WIDTH'(staged);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [27:0] shifted;

    if (i + 1 < DEPTH) begin : g_next
      assign shifted = depart ? entries[i + 1] : entries[i];
    end
    else begin : g_last
      assign shifted = entries[i];
    end

    always_ff @(posedge clk) begin
      if (COUNT_WIDTH'(i) < remaining) begin
        entries[i] <= shifted;
      end
      else if (COUNT_WIDTH'(i) == remaining) begin
        entries[i] <= staged_word;
      end
    end
  end

  // room counts the staged word and ignores a departure in this cycle
  assign room = (count + COUNT_WIDTH'(staged)) < COUNT_WIDTH'(DEPTH);
  // every response has code 2 or 3, so the upper code bit is not stored
  assign head = {1'b1, entries[0]};
  assign available = remaining != '0;

endmodule
