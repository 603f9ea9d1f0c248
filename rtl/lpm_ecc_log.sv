module lpm_ecc_log
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [1:0]                 event_type,
  input  logic [SLOT_WIDTH-1:0]      event_slot,
  input  logic [INDEX_WIDTH-1:0]     event_index,
  input  logic [LOG_INFO_WIDTH-1:0]  event_info,
  input  logic                       capture,
  input  logic                       clear,
  input  logic [3:0]                 field,
  output logic [LOG_FIELD_WIDTH-1:0] field_value
);

  typedef struct packed {
    logic [LOG_FIELD_WIDTH-1:0] corrected_count;
    logic [LOG_FIELD_WIDTH-1:0] uncorrectable_count;
    logic [LOG_FIELD_WIDTH-1:0] misroute_count;
    logic [1:0]                 event_type;
    logic [SLOT_WIDTH-1:0]      slot;
    logic [INDEX_WIDTH-1:0]     index;
    logic [LOG_INFO_WIDTH-1:0]  info;
  } log_t;

  log_t live;
  log_t live_next;
  log_t held;

  // an event in the cycle of a clear is counted after the clear
  function automatic logic [LOG_FIELD_WIDTH-1:0] count_up(
    logic [LOG_FIELD_WIDTH-1:0] count,
    logic                       restart,
    logic                       increment
  );
    logic [LOG_FIELD_WIDTH-1:0] base;
    base = restart ? '0 : count;
    if (increment && !(&base)) begin
      base = base + 1'b1;
    end
    return base;
  endfunction

  always_comb begin
    live_next.corrected_count = count_up(live.corrected_count, clear, event_type == EVENT_CORRECTED);
    live_next.uncorrectable_count = count_up(live.uncorrectable_count, clear, event_type == EVENT_UNCORRECTABLE);
    live_next.misroute_count = count_up(live.misroute_count, clear, event_type == EVENT_MISROUTE);

    if (event_type != EVENT_NONE) begin
      live_next.event_type = event_type;
      live_next.slot = event_slot;
      live_next.index = event_index;
      live_next.info = event_info;
    end
    else if (clear) begin
      live_next.event_type = EVENT_NONE;
      live_next.slot = '0;
      live_next.index = '0;
      live_next.info = '0;
    end
    else begin
      live_next.event_type = live.event_type;
      live_next.slot = live.slot;
      live_next.index = live.index;
      live_next.info = live.info;
    end
  end

  // a capture copies the log as it was before this cycle's event
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      held <= '0;
    end
    else begin
      live <= live_next;
      if (capture) begin
        held <= live;
      end
    end
  end

  always_comb begin
    case (field)
      4'd0: field_value = held.corrected_count;
      4'd1: field_value = held.uncorrectable_count;
      4'd2: field_value = held.misroute_count;
      4'd3: field_value = {held.event_type, 1'b0, held.slot, held.index};
      4'd4: field_value = LOG_FIELD_WIDTH'(held.info);
      default: field_value = '0;
    endcase
  end

endmodule
