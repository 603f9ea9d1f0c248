module lpm_hub
  import lpm_pkg::*;
#(
  parameter int TILES = 8,
  parameter int QUEUE_DEPTH = 8,
  parameter int INTAKE_DEPTH = 8
) (
  input  logic                                       clk,
  input  logic [LANES+2:0]                           reset,
  input  logic                                       scan_en,
  input  logic                                       cluster_ready,
  input  logic [1:0]                                 word_valid,
  input  logic [1:0]                                 word_write,
  input  logic                                       word_shift,
  input  logic [159:0]                               word_data,
  input  logic [14:0]                                first_table,
  input  logic [14:0]                                second_table,
  input  logic                                       packet,
  output logic                                       ready_next,
  input  logic [TILES-1:0][LANES*CONTEXT_WIDTH-1:0]  tile_ctx_out,
  output logic [TILES-1:0][LANES*CONTEXT_WIDTH-1:0]  tile_ctx_in,
  output logic [TILES-1:0]                           cfg_valid,
  output logic [31:0]                                cfg_data,
  input  logic [TILES-1:0]                           cfg_ack,
  input  logic [TILES-1:0][15:0]                     cfg_rdata,
  output logic [1:0]                                 result_valid,
  output logic [57:0]                                result_data
);

  logic [1:0]                    head_valid;
  logic [1:0]                    head_header;
  logic [1:0][LANES-1:0]         head_target;
  logic [1:0]                    head_unadmitted;
  logic [1:0][79:0]              head_word;
  logic                          intake_room;
  logic [1:0]                    pop_count;
  logic [LANES-1:0]              join_first;
  logic [LANES-1:0]              join_second;
  logic [80:0]                   first_word;
  logic [80:0]                   second_word;
  logic                          packet_accept;
  logic                          join_response_push;
  logic [27:0]                   join_response_word;
  logic                          config_idle;
  logic                          config_response_push;
  logic [27:0]                   config_response_word;
  logic                          response_push;
  logic [27:0]                   response_word;
  logic                          response_staged;
  logic                          response_room;
  logic                          response_depart;
  logic                          response_shift;
  logic [28:0]                   response_head;
  logic                          response_available;
  logic [LANES-1:0][14:0]        table_mask;
  logic [LANES-1:0][14:0]        mask_next;
  logic [LANES-1:0]              open_next;
  logic [LANES-1:0]              lane_open;
  logic [LANES-1:0][31:0]        entry_early;
  logic [LANES-1:0]              frame_write;
  logic [LANES-1:0]              mask_write;
  logic [LANES-1:0]              mask_load;
  logic [3:0]                    write_entry;
  logic [31:0]                   write_data;
  logic [LANES-1:0]              lane_clk;
  logic [LANES-1:0]              room_one;
  logic [LANES-1:0]              room_two;
  logic [LANES-1:0]              available;
  logic [LANES-1:0]              queue_empty;
  logic [LANES-1:0][80:0]        queue_head;
  logic [LANES-1:0]              can_place;
  logic [LANES-1:0]              grant;
  logic [LANES-1:0]              pending;
  logic [LANES-1:0]              retire_next;
  logic [LANES-1:0][28:0]        retire_word;
  logic [LANES-1:0]              quiet;
  logic [LANES-1:0]              lane_idle;

  // intake and credit for the key port
  lpm_key_intake #(
    .DEPTH (INTAKE_DEPTH)
  ) u_intake (
    .clk             (clk),
    .reset           (reset[LANES]),
    .word_valid      (word_valid),
    .word_write      (word_write),
    .word_shift      (word_shift),
    .word_data       (word_data),
    .first_table     (first_table),
    .second_table    (second_table),
    .packet          (packet),
    .table_mask      (table_mask),
    .lane_open       (lane_open),
    .mask_next       (mask_next),
    .open_next       (open_next),
    .pop_count       (pop_count),
    .head_valid      (head_valid),
    .head_header     (head_header),
    .head_target     (head_target),
    .head_unadmitted (head_unadmitted),
    .head_word       (head_word),
    .room            (intake_room)
  );

  assign ready_next = intake_room & cluster_ready;

  lpm_key_join u_join (
    .head_valid    (head_valid),
    .head_header   (head_header),
    .head_target   (head_target),
    .first_tag     (head_word[0][75:64]),
    .room_one      (room_one),
    .room_two      (room_two),
    .any_lane      (|lane_open),
    .config_idle   (config_idle),
    .response_room (response_room),
    .pop_count     (pop_count),
    .join_first    (join_first),
    .join_second   (join_second),
    .packet_accept (packet_accept),
    .response_push (join_response_push),
    .response_word (join_response_word)
  );

  // words joined in one cycle enter their queues in the next, which keeps the
  // queue writes out of the join's path
  always_ff @(posedge clk) begin
    first_word <= {head_unadmitted[0], head_word[0]};
    second_word <= {head_unadmitted[1], head_word[1]};
  end

  // configuration
  lpm_config_unit #(
    .TILES (TILES)
  ) u_config (
    .clk            (clk),
    .reset          (reset[LANES+1]),
    .accept         (packet_accept),
    .packet_waiting (head_valid[0] & head_header[0]),
    .header_word    (head_word[0][75:43]),
    .payload_word   (head_word[1][63:0]),
    .idle           (config_idle),
    .lane_idle      (lane_idle),
    .frame_write    (frame_write),
    .mask_write     (mask_write),
    .mask_load      (mask_load),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .response_room  (response_room),
    .response_push  (config_response_push),
    .response_word  (config_response_word)
  );

  // the join answers only while the configuration unit is idle
  assign response_push = join_response_push | config_response_push;
  assign response_word = config_response_push ? config_response_word : join_response_word;

  lpm_response_queue u_response (
    .clk       (clk),
    .reset     (reset[LANES+2]),
    .push      (response_push),
    .push_word (response_word),
    .staged    (response_staged),
    .room      (response_room),
    .depart    (response_depart),
    .shift     (response_shift),
    .head      (response_head),
    .available (response_available)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TILES-1:0][CONTEXT_WIDTH-1:0] lane_out;
    logic [TILES-1:0][CONTEXT_WIDTH-1:0] lane_in;
    logic [15:0]                         frame_lead;

    for (genvar tile = 0; tile < TILES; tile++) begin : g_port
      assign lane_out[tile] = tile_ctx_out[tile][CONTEXT_WIDTH * lane +: CONTEXT_WIDTH];
      assign tile_ctx_in[tile][CONTEXT_WIDTH * lane +: CONTEXT_WIDTH] = lane_in[tile];
    end

    lpm_key_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .reset       (reset[lane]),
      .join_first  (join_first[lane]),
      .join_second (join_second[lane]),
      .first_word  (first_word),
      .second_word (second_word),
      .grant       (grant[lane]),
      .head        (queue_head[lane]),
      .available   (available[lane]),
      .room_one    (room_one[lane]),
      .room_two    (room_two[lane]),
      .empty       (queue_empty[lane]),
      .pending     (pending[lane])
    );

    // Frame counter, one-hot and three cycles ahead of the select that uses the
    // entry. Each lane counts for itself to keep the entry read local.
    always_ff @(posedge clk) begin
      if (reset[lane]) begin
        frame_lead <= 16'd1;
      end
      else begin
        frame_lead <= {frame_lead[14:0], frame_lead[15]};
      end
    end

    lpm_frame_table u_frame (
      .clk         (clk),
      .lane_clk    (lane_clk[lane]),
      .reset       (reset[lane]),
      .frame_lead  (frame_lead),
      .entry_write (frame_write[lane]),
      .mask_write  (mask_write[lane]),
      .mask_load   (mask_load[lane]),
      .write_entry (write_entry),
      .write_data  (write_data),
      .entry_early (entry_early[lane]),
      .table_mask  (table_mask[lane]),
      .lane_open   (lane_open[lane]),
      .mask_next   (mask_next[lane]),
      .open_next   (open_next[lane])
    );

    lpm_crossbar_lane #(
      .TILES (TILES)
    ) u_crossbar (
      .clk            (clk),
      .reset          (reset[lane]),
      .scan_en        (scan_en),
      .config_pending (frame_write[lane]),
      .lane_clk       (lane_clk[lane]),
      .entry_early    (entry_early[lane]),
      .mask_nonzero   (lane_open[lane]),
      .tile_out       (lane_out),
      .tile_in        (lane_in),
      .can_place      (can_place[lane]),
      .grant          (grant[lane]),
      .head           (queue_head[lane]),
      .retire_next    (retire_next[lane]),
      .retire_word    (retire_word[lane]),
      .quiet          (quiet[lane])
    );
  end

  // placement of at most two keys a cycle and one a lane
  lpm_placement u_placement (
    .clk             (clk),
    .reset           (reset[LANES+2]),
    .candidate       (can_place & available),
    .holding         (~queue_empty),
    .response_staged (response_staged),
    .grant           (grant)
  );

  always_ff @(posedge clk) begin
    lane_idle <= quiet & queue_empty & ~pending;
  end

  lpm_result_merge u_merge (
    .clk                (clk),
    .reset              (reset[LANES+2]),
    .retire_next        (retire_next),
    .retire_word        (retire_word),
    .response_available (response_available),
    .response_head      (response_head),
    .response_depart    (response_depart),
    .response_shift     (response_shift),
    .result_valid       (result_valid),
    .result_data        (result_data)
  );

endmodule
