module lpm_config_unit
  import lpm_pkg::*;
#(
  parameter int TILES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   accept,
  input  logic                   packet_waiting,
  input  logic [75:43]           header_word,
  input  logic [63:0]            payload_word,
  output logic                   idle,
  input  logic [LANES-1:0]       lane_idle,
  output logic [LANES-1:0]       frame_write,
  output logic [LANES-1:0]       mask_write,
  output logic [LANES-1:0]       mask_load,
  output logic [3:0]             write_entry,
  output logic [31:0]            write_data,
  output logic [TILES-1:0]       cfg_valid,
  output logic [31:0]            cfg_data,
  input  logic [TILES-1:0]       cfg_ack,
  input  logic [TILES-1:0][15:0] cfg_rdata,
  input  logic                   response_room,
  output logic                   response_push,
  output logic [27:0]            response_word
);

  localparam logic [3:0] OPCODE_NODE_LOW = 4'd1;
  localparam logic [3:0] OPCODE_NODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_FRAME_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_MASK_WRITE = 4'd4;
  localparam logic [3:0] OPCODE_LOG_CAPTURE = 4'd5;
  localparam logic [3:0] OPCODE_LOG_READ = 4'd6;
  localparam logic [3:0] OPCODE_LOG_CLEAR = 4'd7;
  localparam logic [3:0] OPCODE_FENCE = 4'd8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_SEND,
    STATE_WAIT,
    STATE_DRAIN,
    STATE_WRITE,
    STATE_SETTLE,
    STATE_RESPOND
  } state_t;

  state_t                   state;
  state_t                   state_next;
  logic [3:0]               opcode;
  logic [2:0]               tile;
  logic [1:0]               lane;
  logic [7:0]               node_index;
  logic [3:0]               field;
  logic [11:0]              tag;
  logic [63:0]              payload;
  logic [63:0]              node_low;
  logic [2:0]               beat;
  logic [2:0]               last_beat;
  logic [3:0]               command;
  logic [31:0]              beat_data;
  logic [TILES-1:0]         ack;
  logic [TILES-1:0][14:0]   read_data;
  logic [14:0]              response_value;
  logic                     drained;
  logic                     responding;
  logic                     capturing;
  logic [LANES-1:0]         frame_load;

  // Packet fields are loaded in every idle cycle with a packet at the head, the
  // last time in the cycle that accepts it. This keeps the late accept off the
  // enables of these registers, which have their own copy of idle.
  always_ff @(posedge clk) begin
    if (capturing && packet_waiting) begin
      opcode <= header_word[63:60];
      tile <= header_word[59:57];
      lane <= header_word[56:55];
      node_index <= header_word[54:47];
      field <= header_word[46:43];
      tag <= header_word[75:64];
      payload <= payload_word;
      write_data <= payload_word[31:0];
    end
  end

  // tile command and its beats
  always_comb begin
    case (opcode)
      OPCODE_NODE_WRITE: command = COMMAND_NODE_WRITE;
      OPCODE_LOG_CAPTURE: command = COMMAND_LOG_CAPTURE;
      OPCODE_LOG_READ: command = COMMAND_LOG_READ;
      default: command = COMMAND_LOG_CLEAR;
    endcase
  end

  assign last_beat = (opcode == OPCODE_NODE_WRITE) ? 3'(NODE_BEATS) : 3'd0;

  always_comb begin
    case (beat)
      3'd1: beat_data = node_low[31:0];
      3'd2: beat_data = node_low[63:32];
      3'd3: beat_data = payload[31:0];
      3'd4: beat_data = payload[63:32];
      default: beat_data = {command, lane, node_index, field, 14'd0};
    endcase
  end

  assign drained = (opcode == OPCODE_FENCE) ? &lane_idle : lane_idle[lane];

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        case (opcode)
          OPCODE_NODE_WRITE, OPCODE_LOG_CAPTURE, OPCODE_LOG_READ, OPCODE_LOG_CLEAR: begin
            state_next = STATE_SEND;
          end
          OPCODE_FRAME_WRITE, OPCODE_MASK_WRITE, OPCODE_FENCE: begin
            state_next = STATE_DRAIN;
          end
          default: begin
            state_next = STATE_IDLE;
          end
        endcase
      end
      STATE_SEND: begin
        if (beat == last_beat) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (ack[tile]) begin
          state_next = (opcode == OPCODE_LOG_READ) ? STATE_RESPOND : STATE_IDLE;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = (opcode == OPCODE_FENCE) ? STATE_RESPOND : STATE_WRITE;
        end
      end
      // the intake forms its head controls from the masks a cycle ahead
      STATE_WRITE: begin
        state_next = (opcode == OPCODE_MASK_WRITE) ? STATE_SETTLE : STATE_IDLE;
      end
      STATE_SETTLE: begin
        state_next = STATE_IDLE;
      end
      STATE_RESPOND: begin
        if (response_room) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // frame and mask writes take one cycle once the lane has drained
  for (genvar l = 0; l < LANES; l++) begin : g_write
    assign frame_load[l] = (state == STATE_DRAIN) & drained & (opcode == OPCODE_FRAME_WRITE) & (lane == 2'(l));
    assign mask_load[l] = (state == STATE_DRAIN) & drained & (opcode == OPCODE_MASK_WRITE) & (lane == 2'(l));
  end

  // Idle, responding and the writes are registered decodes of the next state,
  // because they drive wide enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      idle <= 1'b1;
      capturing <= 1'b1;
      responding <= 1'b0;
      frame_write <= '0;
      mask_write <= '0;
    end
    else begin
      state <= state_next;
      idle <= state_next == STATE_IDLE;
      capturing <= state_next == STATE_IDLE;
      responding <= state_next == STATE_RESPOND;
      frame_write <= frame_load;
      mask_write <= mask_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_low <= '0;
      cfg_valid <= '0;
    end
    else begin
      cfg_valid <= '0;
      if (state == STATE_DECODE) begin
        beat <= '0;
        if (opcode == OPCODE_NODE_LOW) begin
          node_low <= payload;
        end
      end
      if (state == STATE_SEND) begin
        cfg_valid[tile] <= 1'b1;
        beat <= beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_data <= beat_data;
  end

  // tile answers, registered at the hub
  always_ff @(posedge clk) begin
    ack <= cfg_ack;
    for (int t = 0; t < TILES; t++) begin
      read_data[t] <= cfg_rdata[t][14:0];
    end
  end

  // A fence answers 0, a log read the field read in the cycle of its
  // acknowledge, the last before the response.
  always_ff @(posedge clk) begin
    if (!responding) begin
      response_value <= (opcode == OPCODE_FENCE) ? '0 : read_data[tile];
    end
  end

  // configuration data, code 3
  assign response_push = responding & response_room;
  assign response_word = {1'b1, tag, response_value};

  assign write_entry = field;

endmodule
