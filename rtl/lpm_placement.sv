module lpm_placement
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [LANES-1:0] candidate,
  input  logic [LANES-1:0] holding,
  input  logic             response_staged,
  output logic [LANES-1:0] grant
);

  localparam int ROTATION_WIDTH = $clog2(LANES);

  logic [6:0]                lookup_time;
  logic [6:0]                time_next;
  logic [ROTATION_WIDTH-1:0] rotation;
  logic [ROTATION_WIDTH-1:0] rotation_next;
  logic [ROTATION_WIDTH-1:0] position [LANES];
  logic [LANES-1:0]          turn;
  logic [LANES-1:0]          turn_next;
  logic [LANES-1:0]          order [LANES];
  logic [LANES-1:0]          order_next [LANES];
  logic [LANES-1:0]          eligible;
  logic [LANES-1:0]          ahead [LANES];
  logic [1:0]                limit;

  always_comb begin
    if (reset) begin
      time_next = '0;
      rotation_next = '0;
    end
    else begin
      time_next = lookup_time + 1'b1;
      rotation_next = rotation;
      if (lookup_time[0]) begin
        rotation_next = (rotation == ROTATION_WIDTH'(LANES - 1)) ? '0 : rotation + 1'b1;
      end
    end
  end

  // Lanes 0 and 1 have the turn in one cycle and lanes 2 and 3 in the next,
  // and the pattern flips every 64 cycles, the time a context takes to come
  // round to its intake slot. A lane then uses every second ring position in
  // one pass and the others in the next, which is half a placement a clock,
  // all a lane can take, spread evenly. Free choice among the eligible lanes
  // lets a lane's share of one pass drift far from half, and its queue then
  // runs dry in one pass and fills in the next. A lane out of turn may place
  // only while no lane in turn holds a key in this cycle or held one in the
  // cycle before, so a lone lane still fills its ring at one key a clock.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_turn
    assign turn_next[lane] = ((lane / 2) % 2 == 1) == (time_next[0] ^ time_next[6]);
  end

  // among lanes alike in turn, the lane offered the first placement moves on
  // every second cycle, so that it also moves within each pair
  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    assign position[lane] = ROTATION_WIDTH'((lane + LANES - int'(rotation_next)) % LANES);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign order_next[lane][other] = 1'b0;
      end
      else begin : g_pair
        assign order_next[lane][other] = (turn_next[other] & ~turn_next[lane]) | ((turn_next[other] == turn_next[lane]) & (position[other] < position[lane]));
      end
    end
  end

  // the turn and the order of the lanes are registered a cycle ahead
  always_ff @(posedge clk) begin
    lookup_time <= time_next;
    rotation <= rotation_next;
    turn <= turn_next;
    order <= order_next;
  end

  assign eligible = candidate & (turn | {LANES{~|(turn & holding)}});

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    assign ahead[lane] = eligible & order[lane];
  end

  // a response queued this cycle takes one of the two slots
  assign limit = response_staged ? 2'd1 : 2'd2;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = eligible[lane] & ($countones(ahead[lane]) < int'(limit));
    end
  end

endmodule
