module lpm_result_merge
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0]       retire_next,
  input  logic [LANES-1:0][28:0] retire_word,
  input  logic                   response_available,
  input  logic [28:0]            response_head,
  output logic                   response_depart,
  output logic                   response_shift,
  output logic [1:0]             result_valid,
  output logic [57:0]            result_data
);

  logic [LANES-1:0] first_lane;
  logic [LANES-1:1] later_lanes;
  logic [LANES-1:1] second_lane;
  logic             one_retires;
  logic             two_retire;
  logic             response_go;
  logic [LANES-1:0] plan_first;
  logic [LANES-1:1] plan_second;
  logic [1:0]       plan_response;
  logic [1:0]       plan_valid;
  logic [28:0]      word [2];

  // result slots planned in cycle 6 from the retirements known a cycle ahead.
  // A response leaves in any cycle that has a free slot.
  assign first_lane = retire_next & ~(retire_next - 1'b1);
  assign later_lanes = retire_next[LANES-1:1] & ~first_lane[LANES-1:1];
  assign second_lane = later_lanes & ~(later_lanes - 1'b1);
  assign one_retires = |retire_next;
  assign two_retire = |later_lanes;
  assign response_go = response_available & ~two_retire;

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= '0;
      response_depart <= 1'b0;
      response_shift <= 1'b0;
    end
    else begin
      plan_valid <= {two_retire | (response_go & one_retires), one_retires | response_go};
      response_depart <= response_go;
      response_shift <= response_go;
    end
  end

  always_ff @(posedge clk) begin
    plan_first <= first_lane;
    plan_second <= second_lane;
    plan_response <= {response_go & one_retires, response_go & ~one_retires};
  end

  // result words in cycle 7
  always_comb begin
    word[0] = plan_response[0] ? response_head : '0;
    word[1] = plan_response[1] ? response_head : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      word[0] = word[0] | (retire_word[lane] & {29{plan_first[lane]}});
    end
    for (int lane = 1; lane < LANES; lane++) begin
      word[1] = word[1] | (retire_word[lane] & {29{plan_second[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end
    else begin
      result_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= {word[1], word[0]};
  end

endmodule
