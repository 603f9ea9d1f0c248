module lpm_key_join
  import lpm_pkg::*;
(
  input  logic [1:0]            head_valid,
  input  logic [1:0]            head_header,
  input  logic [1:0][LANES-1:0] head_target,
  input  logic [11:0]           first_tag,
  input  logic [LANES-1:0]      room_one,
  input  logic [LANES-1:0]      room_two,
  input  logic                  any_lane,
  input  logic                  config_idle,
  input  logic                  response_room,
  output logic [1:0]            pop_count,
  output logic [LANES-1:0]      join_first,
  output logic [LANES-1:0]      join_second,
  output logic                  packet_accept,
  output logic                  response_push,
  output logic [27:0]           response_word
);

  logic [LANES-1:0] first_fit;
  logic [LANES-1:0] second_fit;
  logic [LANES-1:0] second_room;
  logic [LANES-1:0] second_after;
  logic             take_first;
  logic             take_second;

  // first word goes to the first lane in order that it may join and that has room
  assign first_fit = head_target[0] & room_one;
  assign take_first = config_idle & head_valid[0] & ~head_header[0] & |first_fit;
  assign join_first = take_first ? first_fit & ~(first_fit - 1'b1) : '0;

  // Second word sees the room left by the first. Whether it fits is formed
  // for each lane the first may take, beside the first word's choice.
  assign second_room = (join_first & room_two) | (~join_first & room_one);
  assign second_fit = head_target[1] & second_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_after
    assign second_after[lane] = |(head_target[1] & room_one & ~(LANES'(1) << lane)) | (head_target[1][lane] & room_two[lane]);
  end

  assign take_second = take_first & head_valid[1] & ~head_header[1] & |(join_first & second_after);
  assign join_second = take_second ? second_fit & ~(second_fit - 1'b1) : '0;

  // packets go whole to the configuration unit
  assign packet_accept = config_idle & head_valid[0] & head_header[0] & head_valid[1];

  // with every mask 0 a lookup is answered as error 3 through the response
  // queue, one a cycle. Response entries hold only the low code bit.
  assign response_push = config_idle & head_valid[0] & ~head_header[0] & ~any_lane & response_room;
  assign response_word = {1'b0, first_tag, 15'd3};

  // a packet, a response and lookups never go in one cycle, and the second
  // word is taken only with the first
  assign pop_count = {packet_accept | take_second, response_push | (take_first & ~take_second)};

endmodule
