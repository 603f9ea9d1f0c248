module lpm_crossbar_lane
  import lpm_pkg::*;
#(
  parameter int TILES = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 config_pending,
  output logic                                 lane_clk,
  input  logic [31:0]                          entry_early,
  input  logic                                 mask_nonzero,
  input  logic [TILES-1:0][CONTEXT_WIDTH-1:0]  tile_out,
  output logic [TILES-1:0][CONTEXT_WIDTH-1:0]  tile_in,
  output logic                                 can_place,
  input  logic                                 grant,
  input  logic [80:0]                          head,
  output logic                                 retire_next,
  output logic [28:0]                          retire_word,
  output logic                                 quiet
);

  localparam int SOURCE_WIDTH = $clog2(TILES);
  localparam int AGES = 6;
  localparam int PLACE_GROUPS = 4;
  localparam int PLACE_WIDTH = CONTEXT_WIDTH / PLACE_GROUPS;

  context_t                hub_in [TILES];
  context_t                hub_out [TILES];
  logic [TILES-1:0]        in_valid;
  logic [TILES-1:0]        out_valid;
  logic [TILES-1:0]        sent_continuing [1:AGES];
  logic [TILES-1:0]        sent_last [1:AGES];
  logic [SOURCE_WIDTH-1:0] source_early [TILES];
  logic [SOURCE_WIDTH-1:0] source_mid [TILES];
  logic [TILES-1:0]        select_now [TILES];
  logic [SLOT_WIDTH-1:0]   next_slot [TILES];
  logic [TILES-1:0]        intake_early;
  logic [TILES-1:0]        open_next;
  logic [TILES-1:0]        first_open;
  logic [PLACE_GROUPS-1:0] place_to [TILES];
  logic [TILES-1:0]        forward;
  logic [TILES-1:0]        retire_select;
  logic                    gate_enable;
  logic                    in_flight;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_field
    assign source_early[tile] = entry_early[4 * tile +: SOURCE_WIDTH];
    assign intake_early[tile] = entry_early[4 * tile + 3];
    assign in_valid[tile] = hub_in[tile].valid;
    assign out_valid[tile] = hub_out[tile].valid;
    assign tile_in[tile] = hub_out[tile];
  end

  // lane clock gate, opened only from registered state
  assign gate_enable = reset | config_pending | (|sent_continuing[AGES]) | (|sent_last[AGES]) | (|in_valid);

  lpm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // hub input registers, straight from the tile ports
  always_ff @(posedge lane_clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      hub_in[tile] <= tile_out[tile];
    end
  end

  // record of the contexts sent. Age a holds what HO held a cycles ago, and HO
  // reaches HI seven cycles after it is loaded.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int age = 1; age <= AGES; age++) begin
        sent_continuing[age] <= '0;
        sent_last[age] <= '0;
      end
    end
    else begin
      for (int tile = 0; tile < TILES; tile++) begin
        sent_continuing[1][tile] <= hub_out[tile].valid & (hub_out[tile].slot != RESULT_SLOT);
        sent_last[1][tile] <= hub_out[tile].valid & (hub_out[tile].slot == RESULT_SLOT);
      end
      for (int age = 2; age <= AGES; age++) begin
        sent_continuing[age] <= sent_continuing[age - 1];
        sent_last[age] <= sent_last[age - 1];
      end
    end
  end

  // frame entry for the select two cycles on, decoded so the select is one AND-OR
  always_ff @(posedge clk) begin
    source_mid <= source_early;
    for (int tile = 0; tile < TILES; tile++) begin
      select_now[tile] <= TILES'(1) << source_mid[tile];
    end
  end

  // destinations whose selected context will be empty or retiring, in cycle 5
  for (genvar tile = 0; tile < TILES; tile++) begin : g_open
    assign open_next[tile] = intake_early[tile] & ~sent_continuing[AGES - 1][source_early[tile]] & mask_nonzero;
  end

  // the lowest open destination is the one that may take a key
  always_ff @(posedge clk) begin
    can_place <= |open_next;
    first_open <= open_next & ~(open_next - 1'b1);
  end

  // placement, forwarding and retirement decisions in cycle 6
  assign retire_next = |sent_last[AGES];

  // Each destination holds a copy of its placement select for every
  // PLACE_WIDTH bits of the context, to keep the fanout of each copy small.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int tile = 0; tile < TILES; tile++) begin
        place_to[tile] <= '0;
      end
      forward <= '0;
      retire_select <= '0;
    end
    else begin
      for (int tile = 0; tile < TILES; tile++) begin
        place_to[tile] <= {PLACE_GROUPS{grant & first_open[tile]}};
      end
      for (int tile = 0; tile < TILES; tile++) begin
        forward[tile] <= sent_continuing[AGES][source_mid[tile]] & mask_nonzero;
      end
      retire_select <= sent_last[AGES];
    end
  end

  // select, slot advance or new key into the hub output registers in cycle 7
  for (genvar tile = 0; tile < TILES; tile++) begin : g_slot
    assign next_slot[tile] = hub_in[tile].slot + 1'b1;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_out
    context_t selected;
    context_t advanced;
    context_t placed;

    always_comb begin
      selected = '0;
      for (int source = 0; source < TILES; source++) begin
        selected = selected | (hub_in[source] & {CONTEXT_WIDTH{select_now[tile][source]}});
      end
    end

    always_comb begin
      advanced = selected;
      advanced.valid = forward[tile];
      advanced.slot = '0;
      for (int source = 0; source < TILES; source++) begin
        advanced.slot = advanced.slot | (next_slot[source] & {SLOT_WIDTH{select_now[tile][source]}});
      end
    end

    // a new lookup starts at its table's root in this tile
    always_comb begin
      placed = '0;
      placed.valid = 1'b1;
      placed.tag = head[75:64];
      placed.lookup_table = head[79:76];
      placed.key = head[63:0];
      placed.pointer_tile = SOURCE_WIDTH'(tile);
      placed.pointer_index = {4'd0, head[79:76]};
      placed.status = head[80] ? 4'b1101 : 4'b0000;
    end

    for (genvar group = 0; group < PLACE_GROUPS; group++) begin : g_group
      always_ff @(posedge clk) begin
        hub_out[tile][PLACE_WIDTH * group +: PLACE_WIDTH] <= place_to[tile][group] ? placed[PLACE_WIDTH * group +: PLACE_WIDTH] : advanced[PLACE_WIDTH * group +: PLACE_WIDTH];
      end
    end
  end

  // retirement at HI
  always_comb begin
    context_t retiring;
    logic     error;

    retiring = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      retiring = retiring | (hub_in[tile] & {CONTEXT_WIDTH{retire_select[tile]}});
    end

    error = retiring.status[STATUS_UNCORRECTABLE] | retiring.status[STATUS_MISROUTED];
    if (error) begin
      retire_word = {2'd2, retiring.tag, 13'd0, retiring.status[STATUS_MISROUTED], retiring.status[STATUS_UNCORRECTABLE]};
    end
    else if (retiring.best_valid) begin
      retire_word = {2'd1, retiring.tag, retiring.key[14:0]};
    end
    else begin
      retire_word = {2'd0, retiring.tag, 15'd0};
    end
  end

  // nothing of this lane in the hub registers or the tiles
  always_comb begin
    in_flight = |out_valid | |forward | |retire_select;
    for (int age = 1; age <= AGES; age++) begin
      in_flight = in_flight | (|sent_continuing[age]) | (|sent_last[age]);
    end
  end

  assign quiet = ~in_flight;

endmodule
