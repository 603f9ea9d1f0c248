module lpm_lane
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [TILE_WIDTH-1:0]      tile_number,
  input  context_t                   lane_in,
  output context_t                   lane_out,
  output logic                       reading,
  input  logic                       writing,
  input  logic [INDEX_WIDTH-1:0]     write_index,
  input  logic [NODE_WIDTH-1:0]      write_data,
  input  logic                       log_capture,
  input  logic                       log_clear,
  input  logic [3:0]                 log_field,
  output logic [LOG_FIELD_WIDTH-1:0] log_value
);

  localparam int INTERNAL_MASK_WIDTH = INTERNAL_WIDTH - 1;
  localparam int EXTERNAL_MASK_WIDTH = EXTERNAL_WIDTH - 1;
  localparam int INTERNAL_COUNT_WIDTH = $clog2(INTERNAL_MASK_WIDTH + 1);
  localparam int EXTERNAL_COUNT_WIDTH = $clog2(EXTERNAL_MASK_WIDTH + 1);

  context_t ti_context;
  context_t ti_next;
  context_t s1_context;
  context_t s1_next;
  context_t r2_context;
  context_t r2_next;
  context_t r3_context;
  context_t r3_next;
  context_t r4_context;
  context_t r4_next;
  context_t to_context;
  context_t to_next;

  logic stage_clk;
  logic stage_enable;

  // tile input register, free-running clock
  always_comb begin
    ti_next = lane_in;
    ti_next.valid = lane_in.valid & ~reset;
  end

  always_ff @(posedge clk) begin
    ti_context <= ti_next;
  end

  // the enable comes from registered state only, so the first context after an idle spell
  // is caught by the input register, which stays on the free-running clock
  assign stage_enable = reset | ti_context.valid | s1_context.valid | r2_context.valid | r3_context.valid | r4_context.valid | to_context.valid;

  lpm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // cycle 1, route check and bank address
  logic                   trie_slot;
  logic                   result_slot;
  logic                   walk_active;
  logic                   at_tile;
  logic                   trie_read;
  logic                   result_read;
  logic                   misroute;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] bank_address;
  logic [NODE_WIDTH-1:0]  bank_data;
  logic                   bank_read_valid;
  logic                   s1_misroute;

  assign trie_slot = ti_context.slot <= LAST_TRIE_SLOT;
  assign result_slot = ti_context.slot == RESULT_SLOT;
  assign walk_active = ti_context.valid & trie_slot & ~ti_context.status[STATUS_ENDED];
  assign at_tile = ti_context.pointer_tile == tile_number;
  assign trie_read = walk_active & at_tile;
  assign misroute = walk_active & ~at_tile;
  assign result_read = ti_context.valid & result_slot & ti_context.best_valid & ~ti_context.status[STATUS_UNCORRECTABLE] & ~ti_context.status[STATUS_MISROUTED];
  assign reading = trie_read | result_read;
  assign read_index = result_slot ? ti_context.best_address[RESULT_ADDRESS_WIDTH-1:VALUE_SELECT_WIDTH] : ti_context.pointer_index;
  assign bank_address = reading ? read_index : write_index;

  lpm_bank u_bank (
    .clk        (clk),
    .read       (reading),
    .write      (writing),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (bank_data),
    .read_valid (bank_read_valid)
  );

  always_comb begin
    s1_next = ti_context;
    s1_next.valid = ti_context.valid & ~reset;
    if (misroute) begin
      s1_next.status[STATUS_MISROUTED] = 1'b1;
      s1_next.status[STATUS_ENDED] = 1'b1;
    end
  end

  always_ff @(posedge stage_clk) begin
    s1_context <= s1_next;
    s1_misroute <= misroute;
  end

  // cycle 2, bank read and syndrome
  logic [CHECK_WIDTH-1:0]     syndrome;
  logic                       parity;
  logic [NODE_DATA_WIDTH-1:0] r2_data;
  logic [CHECK_WIDTH-1:0]     r2_syndrome;
  logic                       r2_parity;
  logic                       r2_read_valid;
  logic                       r2_misroute;
  logic [CHUNK_WIDTH-1:0]     chunk;
  logic [CHUNK_WIDTH-1:0]     r2_chunk;

  lpm_secded_syndrome u_syndrome (
    .node     (bank_data),
    .syndrome (syndrome),
    .parity   (parity)
  );

  // chunk of the slot, slot 12 pads with a zero
  always_comb begin
    chunk = {s1_context.key[3:0], 1'b0};
    for (int slot = 0; slot < 12; slot++) begin
      if (s1_context.slot == SLOT_WIDTH'(slot)) begin
        chunk = s1_context.key[KEY_WIDTH - 1 - CHUNK_WIDTH * slot -: CHUNK_WIDTH];
      end
    end
  end

  always_comb begin
    r2_next = s1_context;
    r2_next.valid = s1_context.valid & ~reset;
  end

  always_ff @(posedge stage_clk) begin
    r2_context <= r2_next;
    r2_data <= bank_data[NODE_DATA_WIDTH-1:0];
    r2_syndrome <= syndrome;
    r2_parity <= parity;
    r2_read_valid <= bank_read_valid;
    r2_misroute <= s1_misroute;
    r2_chunk <= chunk;
  end

  // cycle 3, correction, match and masks
  logic [NODE_DATA_WIDTH-1:0]     corrected;
  logic                           double_error;
  logic                           r2_result_slot;
  logic                           r2_trie_read;
  logic                           r2_result_read;
  logic [INTERNAL_WIDTH-1:0]      internal;
  logic [EXTERNAL_WIDTH-1:0]      external;
  logic [4:0]                     prefix_position [CHUNK_WIDTH];
  logic [CHUNK_WIDTH-1:0]         prefix_hit;
  logic [CHUNK_WIDTH-1:0]         longest_hit;
  logic [INTERNAL_MASK_WIDTH-1:0] prefix_below [CHUNK_WIDTH];
  logic [INTERNAL_MASK_WIDTH-1:0] internal_below;
  logic [EXTERNAL_MASK_WIDTH-1:0] external_below;
  logic                           external_hit;
  logic                           update_best;
  logic                           update_pointer;
  logic [VALUE_WIDTH-1:0]         result_value;
  logic [INTERNAL_MASK_WIDTH-1:0] r3_internal;
  logic [EXTERNAL_MASK_WIDTH-1:0] r3_external;

  lpm_secded_correct u_correct (
    .data      (r2_data),
    .syndrome  (r2_syndrome),
    .corrected (corrected)
  );

  assign double_error = ~r2_parity & (|r2_syndrome);
  assign r2_result_slot = r2_context.slot == RESULT_SLOT;
  assign r2_trie_read = r2_read_valid & ~r2_result_slot;
  assign r2_result_read = r2_read_valid & r2_result_slot;
  assign internal = corrected[INTERNAL_LSB +: INTERNAL_WIDTH];
  assign external = corrected[EXTERNAL_LSB +: EXTERNAL_WIDTH];

  // prefixes and the bits below them
  for (genvar length = 0; length < CHUNK_WIDTH; length++) begin : g_prefix
    assign prefix_position[length] = 5'((1 << length) - 1) + 5'(r2_chunk >> (CHUNK_WIDTH - length));
    if (length == 0) begin : g_root
      assign prefix_hit[length] = internal[0];
    end
    else begin : g_chunk
      logic [(1 << length)-1:0] level_bits;
      assign level_bits = internal[(1 << length) - 1 +: (1 << length)];
      assign prefix_hit[length] = level_bits[r2_chunk[CHUNK_WIDTH-1 -: length]];
    end
    for (genvar position = 0; position < INTERNAL_MASK_WIDTH; position++) begin : g_below
      assign prefix_below[length][position] = 5'(position) < prefix_position[length];
    end
  end

  // longest prefix wins
  always_comb begin
    for (int length = 0; length < CHUNK_WIDTH; length++) begin
      longest_hit[length] = prefix_hit[length];
      for (int longer = length + 1; longer < CHUNK_WIDTH; longer++) begin
        longest_hit[length] = longest_hit[length] & ~prefix_hit[longer];
      end
    end
  end

  always_comb begin
    internal_below = '0;
    for (int length = 0; length < CHUNK_WIDTH; length++) begin
      internal_below = internal_below | (prefix_below[length] & {INTERNAL_MASK_WIDTH{longest_hit[length]}});
    end
  end

  for (genvar position = 0; position < EXTERNAL_MASK_WIDTH; position++) begin : g_external_below
    assign external_below[position] = 5'(position) < r2_chunk;
  end

  assign external_hit = external[r2_chunk] & (r2_context.slot != LAST_TRIE_SLOT);
  assign update_best = r2_trie_read & ~double_error & (|prefix_hit);
  assign update_pointer = r2_trie_read & ~double_error & external_hit;

  always_comb begin
    result_value = corrected[VALUE_WIDTH-1:0];
    for (int value = 1; value < 8; value++) begin
      if (r2_context.best_address[VALUE_SELECT_WIDTH-1:0] == VALUE_SELECT_WIDTH'(value)) begin
        result_value = corrected[VALUE_WIDTH * value +: VALUE_WIDTH];
      end
    end
  end

  // the bases go into the context now and the popcounts are added in cycle 5,
  // with the masks cleared when a field is not updated so that the sum leaves it unchanged
  always_comb begin
    r3_next = r2_context;
    r3_next.valid = r2_context.valid & ~reset;
    if (r2_read_valid) begin
      r3_next.status[STATUS_CORRECTED] = r2_context.status[STATUS_CORRECTED] | r2_parity;
      r3_next.status[STATUS_UNCORRECTABLE] = r2_context.status[STATUS_UNCORRECTABLE] | double_error;
    end
    if ((r2_read_valid & double_error) | (r2_trie_read & ~external_hit)) begin
      r3_next.status[STATUS_ENDED] = 1'b1;
    end
    if (update_best) begin
      r3_next.best_valid = 1'b1;
      r3_next.best_address = corrected[RESULT_BASE_LSB +: RESULT_ADDRESS_WIDTH];
    end
    if (update_pointer) begin
      {r3_next.pointer_tile, r3_next.pointer_index} = corrected[CHILD_BASE_LSB +: POINTER_WIDTH];
    end
    if (r2_result_read) begin
      r3_next.key[VALUE_WIDTH-1:0] = result_value;
    end
  end

  always_ff @(posedge stage_clk) begin
    r3_context <= r3_next;
    r3_internal <= internal[INTERNAL_MASK_WIDTH-1:0] & internal_below & {INTERNAL_MASK_WIDTH{update_best}};
    r3_external <= external[EXTERNAL_MASK_WIDTH-1:0] & external_below & {EXTERNAL_MASK_WIDTH{update_pointer}};
  end

  // ecc log events
  logic [1:0]                event_type;
  logic [INDEX_WIDTH-1:0]    event_index;
  logic [LOG_INFO_WIDTH-1:0] event_info;

  always_comb begin
    if (r2_misroute) begin
      event_type = EVENT_MISROUTE;
    end
    else if (r2_read_valid & r2_parity) begin
      event_type = EVENT_CORRECTED;
    end
    else if (r2_read_valid & double_error) begin
      event_type = EVENT_UNCORRECTABLE;
    end
    else begin
      event_type = EVENT_NONE;
    end
  end

  assign event_index = r2_result_slot ? r2_context.best_address[RESULT_ADDRESS_WIDTH-1:VALUE_SELECT_WIDTH] : r2_context.pointer_index;
  assign event_info = r2_misroute ? {r2_context.pointer_tile, r2_context.pointer_index} : LOG_INFO_WIDTH'({r2_parity, r2_syndrome});

  lpm_ecc_log u_log (
    .clk         (clk),
    .reset       (reset),
    .event_type  (event_type),
    .event_slot  (r2_context.slot),
    .event_index (event_index),
    .event_info  (event_info),
    .capture     (log_capture),
    .clear       (log_clear),
    .field       (log_field),
    .field_value (log_value)
  );

  // cycle 4, popcounts
  logic [INTERNAL_COUNT_WIDTH-1:0] internal_count;
  logic [EXTERNAL_COUNT_WIDTH-1:0] external_count;
  logic [INTERNAL_COUNT_WIDTH-1:0] r4_internal_count;
  logic [EXTERNAL_COUNT_WIDTH-1:0] r4_external_count;

  lpm_popcount #(
    .WIDTH (INTERNAL_MASK_WIDTH)
  ) u_internal_count (
    .bits  (r3_internal),
    .count (internal_count)
  );

  lpm_popcount #(
    .WIDTH (EXTERNAL_MASK_WIDTH)
  ) u_external_count (
    .bits  (r3_external),
    .count (external_count)
  );

  always_comb begin
    r4_next = r3_context;
    r4_next.valid = r3_context.valid & ~reset;
  end

  always_ff @(posedge stage_clk) begin
    r4_context <= r4_next;
    r4_internal_count <= internal_count;
    r4_external_count <= external_count;
  end

  // cycle 5, best match and next pointer
  always_comb begin
    to_next = r4_context;
    to_next.valid = r4_context.valid & ~reset;
    to_next.best_address = r4_context.best_address + RESULT_ADDRESS_WIDTH'(r4_internal_count);
    {to_next.pointer_tile, to_next.pointer_index} = {r4_context.pointer_tile, r4_context.pointer_index} + POINTER_WIDTH'(r4_external_count);
  end

  always_ff @(posedge stage_clk) begin
    to_context <= to_next;
  end

  assign lane_out = to_context;

endmodule
