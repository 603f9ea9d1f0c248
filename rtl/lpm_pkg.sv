package lpm_pkg;

  // shared by the tile and the top, so each uses only part of it
  /* verilator lint_off UNUSEDPARAM */

  localparam int LANES = 4;

  // context
  localparam int CONTEXT_WIDTH = 112;
  localparam int TAG_WIDTH = 12;
  localparam int TABLE_WIDTH = 4;
  localparam int KEY_WIDTH = 64;
  localparam int SLOT_WIDTH = 4;
  localparam int TILE_WIDTH = 3;
  localparam int INDEX_WIDTH = 8;
  localparam int POINTER_WIDTH = TILE_WIDTH + INDEX_WIDTH;
  localparam int VALUE_SELECT_WIDTH = 3;
  localparam int RESULT_ADDRESS_WIDTH = INDEX_WIDTH + VALUE_SELECT_WIDTH;
  localparam int STATUS_WIDTH = 4;
  localparam int VALUE_WIDTH = 15;

  localparam int STATUS_ENDED = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_MISROUTED = 3;

  localparam logic [SLOT_WIDTH-1:0] LAST_TRIE_SLOT = 4'd12;
  localparam logic [SLOT_WIDTH-1:0] RESULT_SLOT = 4'd15;

  typedef struct packed {
    logic                            valid;
    logic [TAG_WIDTH-1:0]            tag;
    logic [TABLE_WIDTH-1:0]          lookup_table;
    logic [KEY_WIDTH-1:0]            key;
    logic [SLOT_WIDTH-1:0]           slot;
    logic [TILE_WIDTH-1:0]           pointer_tile;
    logic [INDEX_WIDTH-1:0]          pointer_index;
    logic                            best_valid;
    logic [RESULT_ADDRESS_WIDTH-1:0] best_address;
    logic [STATUS_WIDTH-1:0]         status;
  } context_t;

  // node
  localparam int NODE_WIDTH = 128;
  localparam int NODE_DATA_WIDTH = 120;
  localparam int CHECK_WIDTH = 7;
  localparam int CHUNK_WIDTH = 5;
  localparam int INTERNAL_WIDTH = 31;
  localparam int EXTERNAL_WIDTH = 32;
  localparam int INTERNAL_LSB = 0;
  localparam int EXTERNAL_LSB = 31;
  localparam int CHILD_BASE_LSB = 63;
  localparam int RESULT_BASE_LSB = 74;
  localparam int CHECK_LSB = 120;

  // codeword position of a data bit, counting positions 1 to 127 less the powers of two
  function automatic logic [CHECK_WIDTH-1:0] data_position(int bit_number);
    int position;
    int remaining;
    position = 0;
    remaining = bit_number;
    for (int candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (remaining == 0 && position == 0) begin
          position = candidate;
        end
        remaining = remaining - 1;
      end
    end
    return position[CHECK_WIDTH-1:0];
  endfunction

  // tile command bus
  localparam int CONFIG_WIDTH = 32;
  localparam int CONFIG_READ_WIDTH = 16;
  localparam int COMMAND_MSB = 31;
  localparam int COMMAND_LSB = 28;
  localparam int COMMAND_LANE_MSB = 27;
  localparam int COMMAND_LANE_LSB = 26;
  localparam int COMMAND_INDEX_MSB = 25;
  localparam int COMMAND_INDEX_LSB = 18;
  localparam int COMMAND_FIELD_MSB = 17;
  localparam int COMMAND_FIELD_LSB = 14;
  localparam int NODE_BEATS = NODE_WIDTH / CONFIG_WIDTH;

  localparam logic [3:0] COMMAND_NODE_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_LOG_CAPTURE = 4'd2;
  localparam logic [3:0] COMMAND_LOG_READ = 4'd3;
  localparam logic [3:0] COMMAND_LOG_CLEAR = 4'd4;

  // ecc log
  localparam int LOG_FIELD_WIDTH = 15;
  localparam int LOG_INFO_WIDTH = 11;

  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_CORRECTED = 2'd1;
  localparam logic [1:0] EVENT_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] EVENT_MISROUTE = 2'd3;

  /* verilator lint_on UNUSEDPARAM */

endpackage
