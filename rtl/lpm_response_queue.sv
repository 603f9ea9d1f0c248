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
  input  logic        shift,
  output logic [28:0] head,
  output logic        available
);

  logic [27:0]      staged_word;
  logic [27:0]      entries [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] remaining;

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

  // occupancy as a thermometer, bit i set while the queue holds more than i words
  assign remaining = depart ? {1'b0, occupied[DEPTH-1:1]} : occupied;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end
    else if (staged) begin
      occupied <= {remaining[DEPTH-2:0], 1'b1};
    end
    else begin
      occupied <= remaining;
    end
  end

  // shift is a copy of depart that drives only the data
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [27:0] shifted;

    if (i + 1 < DEPTH) begin : g_next
      assign shifted = shift ? entries[i + 1] : entries[i];
    end
    else begin : g_last
      assign shifted = entries[i];
    end

    if (i == 0) begin : g_head
      always_ff @(posedge clk) begin
        entries[i] <= remaining[i] ? shifted : staged_word;
      end
    end
    else begin : g_tail
      always_ff @(posedge clk) begin
        if (remaining[i]) begin
          entries[i] <= shifted;
        end
        else if (remaining[i - 1]) begin
          entries[i] <= staged_word;
        end
      end
    end
  end

  // room counts the staged word and ignores a departure in this cycle
  assign room = ~(staged ? occupied[DEPTH-2] : occupied[DEPTH-1]);
  // every response has code 2 or 3, so the upper code bit is not stored
  assign head = {1'b1, entries[0]};
  assign available = remaining[0];

endmodule
