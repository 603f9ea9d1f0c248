`timescale 1ns / 1ps

module lpm_cluster_tb;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_REQUESTS = 1 << 17;
  localparam int MAX_RESULTS = 1 << 17;
  localparam int RESET_CYCLES = 8;
  localparam int READY_EDGE = 5;
  localparam int MAX_PORT_EDGES = 4096;
  localparam int SLOTS_PER_LOOKUP = 16;
  localparam int FRAME_CYCLES = 128;
  localparam int NODE_WRITE_STALL_LIMIT = 160;
  localparam int STALL_TIMEOUT = 20000;
  localparam int DRAIN_TIMEOUT = 5000;
  localparam int QUIET_CYCLES = 400;
  localparam int MAX_ERRORS = 20;

  // request states
  localparam byte PENDING = 0;
  localparam byte ISSUED = 1;
  localparam byte DONE = 2;
  localparam byte LOST = 3;

  // pacing
  localparam int PACE_FULL = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_ISOLATED = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] key_valid = 2'b00;
  logic [159:0] key_data = '0;
  logic key_ready;
  logic [1:0] result_valid;
  logic [57:0] result_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  lpm_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  string case_dir = "";
  string ports_case = "";
  int phases = 1;
  int pace = PACE_FULL;
  int seed = 1;
  int max_cycles = 300000;
  int isolated_gap = 64;
  int reset_beat = -1;
  real period_ns = 0.709;

  // clock
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(high_ns);
      clk = 1'b1;
      #(low_ns);
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("%s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(logic [31:0] word);
    return $sformatf("code %0d tag %03h value %04h", word[28:27], word[26:15], word[14:0]);
  endfunction

  // vectors of the current phase
  logic [161:0] beat_data [MAX_BEATS];
  logic [35:0] expect_line [MAX_LINES];
  logic [31:0] counts [2];
  int beat_request [MAX_BEATS][2];
  bit beat_is_packet [MAX_BEATS];
  bit word_sent [MAX_BEATS][2];
  int beat_count = 0;
  int first_lookup_beat = 0;

  // requests of every phase; a request accepts any of its expect lines
  logic [31:0] accepted [MAX_LINES];
  int accepted_count = 0;
  logic [31:0] request_expect [MAX_REQUESTS];
  int request_first [MAX_REQUESTS];
  int request_choices [MAX_REQUESTS];
  byte request_state [MAX_REQUESTS];
  longint request_taken [MAX_REQUESTS];
  longint request_done [MAX_REQUESTS];
  int request_count = 0;

  // in-flight bookkeeping
  int by_tag [4096][$];
  int by_lane [4][$];
  bit lost_tag [4096];
  bit refused_tag [4096];
  int outstanding = 0;
  longint last_take = 0;

  // packets that answer (log reads and fences), in take order, until their
  // responses have left and been checked against the lookups taken after them
  bit request_packet [MAX_REQUESTS];
  bit response_late [MAX_REQUESTS];
  int packet_order [$];

  // result log for throughput
  longint result_cycle [MAX_RESULTS];
  int result_total = 0;

  function automatic bit is_packet(logic [161:0] beat);
    return beat[161:160] == 2'b11 && beat[79:76] == 4'hf;
  endfunction

  function automatic bit packet_answers(logic [161:0] beat);
    return beat[63:60] == 4'd6 || beat[63:60] == 4'd8;
  endfunction

  // load one phase and link its expect lines to the words that ask for them
  task automatic load_phase(int phase);
    string suffix;
    int line;
    int expect_lines;
    suffix = phase == 0 ? "" : $sformatf("_%0d", phase);
    $readmemh({case_dir, "/counts", suffix, ".hex"}, counts);
    beat_count = int'(counts[0]);
    expect_lines = int'(counts[1]);
    if (beat_count <= 0 || beat_count > MAX_BEATS || expect_lines < 0 || expect_lines > MAX_LINES) begin
      fail($sformatf("counts%s.hex of %s gives %0d beats and %0d expect lines", suffix, case_name,
                     beat_count, expect_lines));
      return;
    end
    $readmemh({case_dir, "/stream", suffix, ".hex"}, beat_data, 0, beat_count - 1);
    if (expect_lines > 0)
      $readmemh({case_dir, "/expect", suffix, ".hex"}, expect_line, 0, expect_lines - 1);

    line = 0;
    first_lookup_beat = -1;
    for (int b = 0; b < MAX_BEATS; b++)
      word_sent[b] = '{1'b0, 1'b0};
    for (int b = 0; b < beat_count; b++) begin
      beat_is_packet[b] = is_packet(beat_data[b]);
      beat_request[b][0] = -1;
      beat_request[b][1] = -1;
      if (!beat_is_packet[b] && beat_data[b][161:160] != 2'b00 && first_lookup_beat < 0)
        first_lookup_beat = b;
      for (int w = 0; w < 2; w++) begin
        bit answers;
        logic [79:0] word;
        word = beat_data[b][80*w +: 80];
        if (beat_is_packet[b])
          answers = w == 0 && packet_answers(beat_data[b]);
        else
          answers = beat_data[b][160 + w];
        if (!answers)
          continue;
        if (line >= expect_lines) begin
          fail($sformatf("%s phase %0d: stream asks for more results than expect%s.hex holds", case_name,
                         phase, suffix));
          return;
        end
        // lead digit: 0 only result, 1 first of several, 3 further, 2 last
        if (expect_line[line][35:32] > 4'd1 || expect_line[line][26:15] != word[75:64]) begin
          fail($sformatf("%s phase %0d: expect line %0d (%09h) does not belong to beat %0d word %0d (tag %03h)",
                         case_name, phase, line, expect_line[line], b, w, word[75:64]));
          return;
        end
        if (request_count >= MAX_REQUESTS || accepted_count + expect_lines - line > MAX_LINES) begin
          fail($sformatf("%s phase %0d: more requests than the testbench holds", case_name, phase));
          return;
        end
        request_expect[request_count] = expect_line[line][31:0];
        request_first[request_count] = accepted_count;
        request_choices[request_count] = 0;
        forever begin
          accepted[accepted_count] = expect_line[line][31:0];
          accepted_count++;
          request_choices[request_count]++;
          line++;
          if (expect_line[line - 1][35:32] == 4'd0 || expect_line[line - 1][35:32] == 4'd2)
            break;
          if (line >= expect_lines || !(expect_line[line][35:32] inside {4'd2, 4'd3})) begin
            fail($sformatf("%s phase %0d: expect line %0d announces another result that is missing", case_name,
                           phase, line - 1));
            return;
          end
        end
        request_state[request_count] = PENDING;
        request_packet[request_count] = beat_is_packet[b];
        response_late[request_count] = 1'b0;
        beat_request[b][w] = request_count;
        request_count++;
      end
    end
    if (line != expect_lines)
      fail($sformatf("%s phase %0d: %0d expect lines but the stream asks for %0d results", case_name, phase,
                     expect_lines, line));
    if (first_lookup_beat < 0)
      first_lookup_beat = beat_count;
    $display("%s phase %0d: %0d beats, %0d requests in all, lookups from beat %0d", case_name, phase, beat_count,
             request_count, first_lookup_beat);
  endtask

  function automatic int request_lane(int request);
    return int'(request_expect[request][31:29]);
  endfunction

  function automatic void issue(int request);
    logic [11:0] tag;
    if (request < 0)
      return;
    tag = request_expect[request][26:15];
    request_state[request] = ISSUED;
    request_taken[request] = cycle;
    by_tag[tag].push_back(request);
    if (request_lane(request) < 4)
      by_lane[request_lane(request)].push_back(request);
    if (request_packet[request])
      packet_order.push_back(request);
    outstanding++;
  endfunction

  function automatic bit result_matches(logic [28:0] word, int request);
    for (int i = 0; i < request_choices[request]; i++)
      if (word == accepted[request_first[request] + i][28:0])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string describe_request(int request);
    string text;
    text = describe(request_expect[request]);
    for (int i = 1; i < request_choices[request]; i++)
      text = {text, " or ", describe(accepted[request_first[request] + i])};
    return text;
  endfunction

  // A response stays one cycle in the staging register, where it takes one of
  // the two placement slots, and it leaves at the latest when the lookups
  // placed in that cycle retire (Specification, Response queue). Words taken
  // after the packet join their queues from that cycle on and are placed at
  // least two cycles later, and every lookup takes the same time from
  // placement to retirement, so the response leaves in an earlier cycle than
  // the result of any lookup word taken after its packet. Responses leave in
  // the order of their packets.
  function automatic void check_response_first(int request);
    while (packet_order.size() > 0 && request_state[packet_order[0]] != ISSUED &&
           !(request_state[packet_order[0]] == DONE && request_done[packet_order[0]] == cycle))
      void'(packet_order.pop_front());
    foreach (packet_order[i]) begin
      int packet_request;
      packet_request = packet_order[i];
      if (request_taken[packet_request] >= request_taken[request])
        break;
      if (!response_late[packet_request] &&
          (request_state[packet_request] == ISSUED || request_done[packet_request] == cycle)) begin
        // reported once for each response
        response_late[packet_request] = 1'b1;
        fail($sformatf("response to the packet with tag %03h, taken in cycle %0d, has not left before the result of tag %03h, taken after it in cycle %0d",
                       request_expect[packet_request][26:15], request_taken[packet_request],
                       request_expect[request][26:15], request_taken[request]));
      end
    end
  endfunction

  function automatic void take_result(logic [28:0] word, int position);
    logic [11:0] tag;
    int request;
    int lane;
    tag = word[26:15];
    if (refused_tag[tag]) begin
      fail($sformatf("word %0d: result for the word offered as rst_n fell (%s)", position, describe({3'd0, word})));
      return;
    end
    if (by_tag[tag].size() == 0) begin
      if (lost_tag[tag])
        fail($sformatf("word %0d: result for a lookup lost to the reset (%s)", position, describe({3'd0, word})));
      else
        fail($sformatf("word %0d: result with no request (%s)", position, describe({3'd0, word})));
      return;
    end
    request = by_tag[tag].pop_front();
    if (!result_matches(word, request))
      fail($sformatf("word %0d: expected %s, got %s", position, describe_request(request), describe({3'd0, word})));

    lane = request_lane(request);
    if (lane < 4) begin
      int index;
      index = -1;
      for (int i = 0; i < by_lane[lane].size() && index < 0; i++)
        if (by_lane[lane][i] == request)
          index = i;
      // a result that overtakes others is reported once, and the ones it passed
      // are no longer checked for order
      if (index > 0)
        fail($sformatf("lane %0d order: tag %03h left before tag %03h, which was taken first", lane, tag,
                       request_expect[by_lane[lane][0]][26:15]));
      for (int i = 0; i <= index; i++)
        void'(by_lane[lane].pop_front());
    end

    if (!request_packet[request])
      check_response_first(request);
    request_state[request] = DONE;
    request_done[request] = cycle;
    outstanding--;
    if (result_total < MAX_RESULTS)
      result_cycle[result_total] = cycle;
    result_total++;
  endfunction

  // lookups whose results have not left by R are dropped
  function automatic int drop_in_flight();
    int dropped;
    dropped = 0;
    for (int r = 0; r < request_count; r++)
      if (request_state[r] == ISSUED) begin
        request_state[r] = LOST;
        lost_tag[request_expect[r][26:15]] = 1'b1;
        dropped++;
      end
    foreach (by_tag[t])
      by_tag[t].delete();
    foreach (by_lane[l])
      by_lane[l].delete();
    packet_order.delete();
    outstanding = 0;
    return dropped;
  endfunction

  // inputs change on the falling edge and everything is sampled here on the
  // rising edge, so the testbench never races the design's registers
  int offer_request [2] = '{-1, -1};
  bit took = 1'b0;
  bit ready_sampled = 1'b0;
  longint offered_cycles = 0;
  longint refused_cycles = 0;

  // reset at the ports: R is the first edge with rst_n sampled low, E1 the
  // first one after it with rst_n high again
  int resets = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit taken_since_reset = 1'b0;
  int results_at_reset = 0;
  int dropped_at_reset = 0;

  // outputs as registered before the testbench pulled rst_n low
  logic fall_ready;
  logic [1:0] fall_valid;
  logic [57:0] fall_data;

  function automatic void take_results();
    for (int w = 0; w < 2; w++)
      if (result_valid[w] === 1'b1)
        take_result(result_data[29*w +: 29], w);
  endfunction

  always @(posedge clk) begin
    bit no_take;
    cycle++;
    ready_sampled = key_ready === 1'b1;
    no_take = !taken_since_reset;
    took = key_valid != 2'b00 && key_ready === 1'b1 && rst_n === 1'b1;
    if (key_valid != 2'b00 && rst_n === 1'b1) begin
      offered_cycles++;
      if (!took)
        refused_cycles++;
    end
    if (took) begin
      last_take = cycle;
      taken_since_reset = 1'b1;
      for (int w = 0; w < 2; w++)
        if (key_valid[w])
          issue(offer_request[w]);
    end

    if (rst_n !== 1'b1) begin
      if (low_edges == 0) begin
        // R: the outputs of the cycle are registered values, and a result shown
        // in it leaves. before the first R after power-up they are unknown
        if (resets > 0) begin
          if (key_ready !== fall_ready || result_valid !== fall_valid ||
              (fall_valid != 2'b00 && result_data !== fall_data))
            fail($sformatf("outputs changed in the cycle in which rst_n fell: key_ready %b to %b, result_valid %b to %b",
                           fall_ready, key_ready, fall_valid, result_valid));
          results_at_reset = int'(result_valid[0] === 1'b1) + int'(result_valid[1] === 1'b1);
          take_results();
          dropped_at_reset = drop_in_flight();
        end
        resets++;
      end else begin
        if (key_ready !== 1'b0)
          fail($sformatf("key_ready %b at edge %0d after R", key_ready, low_edges));
        if (result_valid !== 2'b00)
          fail($sformatf("result_valid %b at edge %0d after R", result_valid, low_edges));
      end
      low_edges++;
      high_edges = 0;
      taken_since_reset = 1'b0;
    end else begin
      if (low_edges > 0) begin
        if (low_edges < RESET_CYCLES)
          fail($sformatf("reset of %0d edges, below the minimum of %0d", low_edges, RESET_CYCLES));
        if (resets > 1)
          $display("%s cycle %0d: reset of %0d edges, %0d results taken at R, %0d requests in flight dropped",
                   test_name, cycle, low_edges, results_at_reset, dropped_at_reset);
      end
      low_edges = 0;
      if (resets > 0 && high_edges <= READY_EDGE)
        high_edges++;
      if (resets > 0 && high_edges <= READY_EDGE && key_ready !== 1'b0)
        fail($sformatf("key_ready %b at E%0d, low until E%0d", key_ready, high_edges, READY_EDGE));
      if (resets > 0 && high_edges == READY_EDGE + 1) begin
        if (key_ready === 1'b1)
          $display("%s: key_ready rose %0d cycles after rst_n", test_name, READY_EDGE);
        else
          fail($sformatf("key_ready %b at E%0d, the first edge that takes a word after a reset", key_ready,
                         READY_EDGE + 1));
        high_edges++;
      end
      if (resets > 0 && no_take && result_valid !== 2'b00)
        fail($sformatf("result_valid %b after the reset before any word was taken", result_valid));
      if (resets > 0)
        take_results();
    end
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
      finish_run();
    end
  end

  // port rules, judged from the edge after the first R because the outputs
  // hold their power-up values until R
  a_word1_alone: assert property (@(posedge clk) resets > 0 |-> result_valid !== 2'b10)
    else fail("result on word 1 alone");

  a_known: assert property (@(posedge clk) resets > 0 |-> !$isunknown({key_ready, result_valid}))
    else fail($sformatf("key_ready %b result_valid %b unknown", key_ready, result_valid));

  a_result_known: assert property (@(posedge clk)
                                   resets > 0 && result_valid[0] === 1'b1 |-> !$isunknown(result_data[28:0]))
    else fail("result word 0 unknown");

  a_result1_known: assert property (@(posedge clk)
                                    resets > 0 && result_valid[1] === 1'b1 |-> !$isunknown(result_data[57:29]))
    else fail("result word 1 unknown");

  // driver

  task automatic idle_inputs();
    key_valid = 2'b00;
    offer_request = '{-1, -1};
    if (pace == PACE_RANDOM)
      key_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // one clock with the given words offered; taken reports the handshake
  task automatic clock_offer(logic [1:0] valid, logic [159:0] data, int request0, int request1, output bit taken);
    key_valid = valid;
    key_data = data;
    offer_request = '{request0, request1};
    @(negedge clk);
    taken = took;
    if (!taken && cycle - last_take > STALL_TIMEOUT && !finished) begin
      fail($sformatf("key stream stalled for %0d cycles", STALL_TIMEOUT));
      finish_run();
    end
  endtask

  task automatic clock_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      idle_inputs();
      @(negedge clk);
    end
  endtask

  // offer beat b until taken, leaving out words already sent
  task automatic send_beat(int b, logic [1:0] mask);
    bit taken;
    logic [1:0] valid;
    valid = beat_data[b][161:160] & mask;
    if (beat_is_packet[b])
      valid = 2'b11;
    if (valid == 2'b00)
      return;
    taken = 1'b0;
    while (!taken)
      clock_offer(valid, beat_data[b][159:0], beat_request[b][0], beat_request[b][1], taken);
    for (int w = 0; w < 2; w++)
      if (valid[w])
        word_sent[b][w] = 1'b1;
  endtask

  // random gaps and bursts; a lookup beat may also be split into its two words
  int burst_left = 0;
  int gap_left = 0;

  task automatic send_beat_random(int b);
    bit taken;
    logic [1:0] valid;
    valid = beat_data[b][161:160];
    if (!beat_is_packet[b] && valid == 2'b11 && $urandom_range(7) == 0) begin
      for (int w = 0; w < 2; w++) begin
        taken = 1'b0;
        while (!taken) begin
          pause_random();
          clock_offer(2'b01 << w, beat_data[b][159:0], beat_request[b][0], beat_request[b][1], taken);
        end
        word_sent[b][w] = 1'b1;
      end
      return;
    end
    taken = 1'b0;
    while (!taken) begin
      pause_random();
      clock_offer(valid, beat_data[b][159:0], beat_request[b][0], beat_request[b][1], taken);
      // withdraw now and then while not taken
      if (!taken && $urandom_range(3) == 0)
        clock_idle(1);
    end
    for (int w = 0; w < 2; w++)
      if (valid[w])
        word_sent[b][w] = 1'b1;
  endtask

  task automatic pause_random();
    if (burst_left == 0) begin
      gap_left = $urandom_range(3) == 0 ? $urandom_range(40) : $urandom_range(6);
      burst_left = 1 + $urandom_range(48);
    end
    if (gap_left > 0) begin
      clock_idle(gap_left);
      gap_left = 0;
    end
    burst_left--;
  endtask

  task automatic wait_drain(string what);
    longint start;
    start = cycle;
    while (outstanding > 0 && cycle - start < DRAIN_TIMEOUT && !finished)
      clock_idle(1);
    if (outstanding > 0) begin
      int shown;
      shown = 0;
      fail($sformatf("%s: %0d results missing after %0d cycles", what, outstanding, DRAIN_TIMEOUT));
      for (int r = 0; r < request_count && shown < 8; r++)
        if (request_state[r] == ISSUED) begin
          $display("  missing: %s lane %0d, taken in cycle %0d", describe(request_expect[r]), request_lane(r),
                   request_taken[r]);
          shown++;
        end
    end
  endtask

  // figures and probes
  longint idle_latency = -1;
  longint node_write_stall_max = -1;
  int node_write_stalls = 0;

  function automatic int rate_per_kclk(longint from_cycle, longint to_cycle, output int frames);
    longint count;
    frames = int'((to_cycle - from_cycle) / FRAME_CYCLES);
    if (frames <= 0)
      return -1;
    count = 0;
    for (int i = 0; i < result_total && i < MAX_RESULTS; i++)
      if (result_cycle[i] >= from_cycle && result_cycle[i] < from_cycle + frames * FRAME_CYCLES)
        count++;
    return int'((count * 1000 + frames * FRAME_CYCLES / 2) / (frames * FRAME_CYCLES));
  endfunction

  // one lookup word alone in an idle cluster
  task automatic latency_probe(int b);
    int request;
    longint start;
    request = beat_request[b][0];
    if (beat_is_packet[b] || request < 0) begin
      fail("latency probe: no lookup word at the start of the traffic");
      return;
    end
    // the last node write of the setup may still be waiting for its tile, and
    // a word taken meanwhile would wait behind it, so let the cluster go idle
    clock_idle(64);
    send_beat(b, 2'b01);
    start = cycle;
    while (request_state[request] == ISSUED && cycle - start < DRAIN_TIMEOUT)
      clock_idle(1);
    if (request_state[request] != DONE) begin
      fail("latency probe: no result");
      return;
    end
    idle_latency = request_done[request] - request_taken[request];
  endtask

  // words of one lane, sent two a beat, fill that lane's ring, which then
  // returns a burst of results once every lookup time (16 slots). they are
  // held back from the tail of the stream so that the lanes stay balanced
  // while the throughput is measured
  logic [79:0] ring_words [$];
  int ring_requests [$];
  int ring_period = -1;
  int ring_burst = -1;
  int ring_first_beat = -1;

  function automatic void reserve_ring_words(int lane, int words);
    for (int b = beat_count - 1; b >= first_lookup_beat && ring_requests.size() < words; b--) begin
      if (beat_is_packet[b])
        break;
      for (int w = 1; w >= 0; w--) begin
        int request;
        request = beat_request[b][w];
        if (request >= 0 && request_lane(request) == lane && ring_requests.size() < words) begin
          ring_words.push_front(beat_data[b][80*w +: 80]);
          ring_requests.push_front(request);
          word_sent[b][w] = 1'b1;
          ring_first_beat = b;
        end
      end
    end
  endfunction

  task automatic ring_probe();
    bit taken;
    int count;
    count = ring_requests.size();
    for (int i = 0; i < count; i += 2) begin
      logic [1:0] valid;
      logic [159:0] data;
      valid = i + 1 < count ? 2'b11 : 2'b01;
      data = {ring_words[i + 1 < count ? i + 1 : i], ring_words[i]};
      taken = 1'b0;
      while (!taken)
        clock_offer(valid, data, ring_requests[i], valid[1] ? ring_requests[i + 1] : -1, taken);
    end
    wait_drain("ring probe");

    ring_burst = -1;
    for (int i = 1; i < count && ring_burst < 0; i++)
      if (request_done[ring_requests[i]] - request_done[ring_requests[i - 1]] > 1)
        ring_burst = i;
    if (ring_burst > 0)
      ring_period = int'(request_done[ring_requests[ring_burst]] - request_done[ring_requests[0]]);
  endtask

  // stream the phase from beat first; full, random or isolated pacing
  task automatic stream(int first, int last);
    for (int b = first; b < last && !finished; b++) begin
      logic [1:0] mask;
      longint taken_at;
      bit node_write;
      int in_flight;
      mask = {~word_sent[b][1], ~word_sent[b][0]};
      node_write = beat_is_packet[b] && beat_data[b][63:60] == 4'd2;
      in_flight = outstanding;
      if (pace == PACE_ISOLATED) begin
        wait_drain("isolated beat");
        clock_idle(isolated_gap);
      end
      if (pace == PACE_RANDOM)
        send_beat_random(b);
      else
        send_beat(b, mask);
      taken_at = last_take;

      // stall of a node write under traffic: from its take to the next take
      if (node_write && b + 1 < last && pace == PACE_FULL && in_flight > 0) begin
        longint stall;
        send_beat(b + 1, {~word_sent[b + 1][1], ~word_sent[b + 1][0]});
        stall = last_take - taken_at - 1;
        node_write_stalls++;
        if (stall > node_write_stall_max)
          node_write_stall_max = stall;
        if (stall > NODE_WRITE_STALL_LIMIT)
          fail($sformatf("node write (beat %0d) stopped the stream for %0d cycles", b, stall));
        b++;
      end
    end
  endtask

  task automatic fall_reset();
    fall_ready = key_ready;
    fall_valid = result_valid;
    fall_data = result_data;
    rst_n = 1'b0;
  endtask

  task automatic apply_reset(int cycles);
    fall_reset();
    for (int i = 0; i < cycles; i++)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d requests, %0d results, %0d errors in %0d cycles", test_name, request_count, result_total,
             errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // throughput over the full-rate part of a phase. counting starts one idle
  // latency after its first take, and the first frame of results is left out
  // because it comes from the rings filling, not from steady state
  task automatic report_rate(longint start, longint stop, string label, output int rate);
    int frames;
    int filling;
    longint from_cycle;
    longint first_take;
    first_take = stop;
    for (int r = 0; r < request_count; r++)
      if (request_state[r] == DONE && request_taken[r] >= start && request_taken[r] < first_take)
        first_take = request_taken[r];
    from_cycle = first_take + (idle_latency > 0 ? idle_latency : 0);
    filling = rate_per_kclk(from_cycle, from_cycle + FRAME_CYCLES, frames);
    $display("%s: %0d results per 1000 clocks in the frame of the rings filling", label, filling);
    from_cycle += FRAME_CYCLES;
    rate = rate_per_kclk(from_cycle, stop, frames);
    $display("%s: %0d results per 1000 clocks over %0d frames (cycles %0d to %0d)", label, rate, frames, from_cycle,
             from_cycle + frames * FRAME_CYCLES);
  endtask

  task automatic run_workload();
    int rate;
    int lane;
    longint start;
    longint stop;
    load_phase(0);
    stream(0, first_lookup_beat);
    latency_probe(first_lookup_beat);

    lane = -1;
    for (int b = beat_count - 1; b >= first_lookup_beat && lane < 0; b--)
      for (int w = 0; w < 2; w++)
        if (beat_request[b][w] >= 0 && request_lane(beat_request[b][w]) < 4 && lane < 0)
          lane = request_lane(beat_request[b][w]);
    if (lane < 0)
      fail("ring probe: no lookup names its lane");
    else
      reserve_ring_words(lane, 160);

    // the measured frames end where the held-back words begin
    start = cycle;
    offered_cycles = 0;
    refused_cycles = 0;
    stream(first_lookup_beat, ring_first_beat < 0 ? beat_count : ring_first_beat);
    stop = last_take;
    $display("workload: key_ready low in %0d of %0d cycles with words offered", refused_cycles, offered_cycles);
    stream(ring_first_beat < 0 ? beat_count : ring_first_beat, beat_count);
    wait_drain("workload");
    if (ring_requests.size() > 0)
      ring_probe();

    $display("FIGURE lanes %0d", lpm_pkg::LANES);
    report_rate(start, stop, "workload", rate);
    $display("FIGURE lookups_per_kclk %0d", rate);
    $display("FIGURE lookup_latency_cycles %0d", idle_latency);
    if (ring_burst > 0) begin
      $display("ring probe: lane %0d, burst of %0d results, period %0d cycles", lane, ring_burst, ring_period);
      if (ring_period % SLOTS_PER_LOOKUP != 0)
        fail($sformatf("ring probe: period %0d is not a whole number of cycles for each of %0d slots", ring_period,
                       SLOTS_PER_LOOKUP));
      $display("FIGURE level_cycles %0d", (ring_period + SLOTS_PER_LOOKUP / 2) / SLOTS_PER_LOOKUP);
    end else
      fail("ring probe: the lane's results never paused, so the ring was not filled");
    if (rate < 844)
      fail($sformatf("workload: %0d lookups per 1000 clocks is below 844", rate));
  endtask

  // setup, one idle lookup, then the lookups at full rate
  task automatic run_rate(int low, int high);
    int rate;
    longint start;
    longint stop;
    load_phase(0);
    stream(0, first_lookup_beat);
    latency_probe(first_lookup_beat);
    start = cycle;
    stream(first_lookup_beat, beat_count);
    stop = last_take;
    wait_drain(test_name);
    report_rate(start, stop, test_name, rate);
    if (rate < low || rate > high)
      fail($sformatf("%0d lookups per 1000 clocks, outside %0d to %0d", rate, low, high));
  endtask

  // minimum reset, with the first beat of the loaded phase offered while
  // rst_n is low
  task automatic reset_offering_first_beat();
    bit taken;
    fall_reset();
    for (int i = 0; i < RESET_CYCLES; i++) begin
      clock_offer(beat_data[0][161:160], beat_data[0][159:0], -1, -1, taken);
      if (taken)
        fail("word taken while rst_n is low");
    end
    rst_n = 1'b1;
  endtask

  // phases are separated by a minimum reset. other runs drain first, but the
  // reset run waits after the last beat of the phase (or beat +reset_beat) only
  // for a cycle that shows two results while more lookups are in flight, and
  // pulls rst_n low in it, so that R both takes results and drops lookups. the
  // next phase is offered from the first cycle after rst_n rises
  task automatic run_phases();
    int stop_beat;
    bit mid_traffic;
    mid_traffic = test_name == "reset";
    for (int p = 0; p < phases && !finished; p++) begin
      if (p == 0)
        load_phase(0);
      stop_beat = beat_count;
      if (mid_traffic && p == 0 && reset_beat >= 0 && reset_beat < beat_count)
        stop_beat = reset_beat;
      stream(0, stop_beat);
      if (p + 1 == phases) begin
        wait_drain($sformatf("%s phase %0d", case_name, p));
        break;
      end

      if (mid_traffic)
        while (result_valid !== 2'b11 && outstanding > 2 && !finished)
          clock_idle(1);
      else
        wait_drain($sformatf("%s phase %0d", case_name, p));
      load_phase(p + 1);
      reset_offering_first_beat();
      if (mid_traffic && (results_at_reset != 2 || dropped_at_reset == 0))
        fail($sformatf("mid-traffic reset took %0d results at R and dropped %0d lookups, 2 and at least 1 expected",
                       results_at_reset, dropped_at_reset));
    end
  endtask

  // port schedule of the reference model, played as the last phase of the
  // reset run once its configuration has drained. the banks still hold the
  // earlier phases' nodes, which is harmless because the schedule's lookups
  // read only nodes that its own configuration writes
  logic [87:0] port_line [MAX_PORT_EDGES + 1];

  task automatic run_ports();
    int edges;
    int first;
    int next;
    case_name = ports_case;
    case_dir = {case_root, "/", ports_case};
    load_phase(0);
    reset_offering_first_beat();
    $readmemh({case_dir, "/ports.hex"}, port_line);
    edges = int'(port_line[0][31:0]);
    first = int'(port_line[0][63:32]);
    if (edges <= 0 || edges > MAX_PORT_EDGES || first <= 0 || first >= beat_count) begin
      fail($sformatf("ports.hex of %s gives %0d cycles from beat %0d", case_name, edges, first));
      return;
    end
    stream(0, first);
    wait_drain("configuration");
    clock_idle(64);
    next = first;
    for (int e = 1; e <= edges && !finished; e++) begin
      logic [87:0] line;
      line = port_line[e];
      if (line[82:81] == 2'd3) begin
        if (next >= beat_count) begin
          fail($sformatf("ports line %0d offers a beat past the end of the stream", e));
          return;
        end
        send_beat(next, 2'b11);
        next++;
        continue;
      end
      if (line[80] === 1'b0 && rst_n === 1'b1)
        fall_reset();
      else
        rst_n = line[80];
      case (line[82:81])
        2'd1: begin
          if (next >= beat_count) begin
            fail($sformatf("ports line %0d offers a beat past the end of the stream", e));
            return;
          end
          key_valid = beat_data[next][161:160];
          key_data = beat_data[next][159:0];
          offer_request = '{beat_request[next][0], beat_request[next][1]};
        end
        2'd2: begin
          key_valid = 2'b01;
          key_data = {80'd0, line[79:0]};
          offer_request = '{-1, -1};
          refused_tag[line[75:64]] = 1'b1;
        end
        default: idle_inputs();
      endcase
      @(negedge clk);
      if (line[84:83] != 2'd2 && ready_sampled != line[83])
        fail($sformatf("ports line %0d: key_ready %b, the model gives %b", e, ready_sampled, line[83]));
      if (line[82:81] == 2'd2 && !ready_sampled)
        fail($sformatf("ports line %0d: key_ready low where the word is offered as rst_n falls", e));
      if (line[82:81] != 2'd0 && took != line[85])
        fail($sformatf("ports line %0d: words %s, the model has them %s", e, took ? "taken" : "not taken",
                       line[85] ? "taken" : "not taken"));
      if (took && line[82:81] == 2'd1)
        next++;
    end
    idle_inputs();
    if (next != beat_count)
      fail($sformatf("ports: %0d of %0d beats taken", next - first, beat_count - first));
    wait_drain("ports");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "stalls")
      case_name = "workload";
    if (test_name == "reset") begin
      phases = 2;
      ports_case = "reset_ports";
    end
    if (test_name == "stalls")
      pace = PACE_RANDOM;
    if (test_name == "wake")
      pace = PACE_ISOLATED;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ports=%s", ports_case));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    void'($value$plusargs("gap=%d", isolated_gap));
    void'($value$plusargs("cases=%s", case_root));
    case_dir = {case_root, "/", case_name};
    void'($urandom(seed));
    $display("%s: case %s, %0d phases, port schedule %s, seed %0d, period %0.3f ns", test_name, case_name, phases,
             ports_case == "" ? "none" : ports_case, seed, period_ns);

    // minimum reset, with the first beat offered from the cycle after it
    apply_reset(RESET_CYCLES);

    case (test_name)
      "workload": run_workload();
      "all_tables": run_rate(844, 2000);
      "one_lane": run_rate(450, 505);
      "schedule": run_rate(844, 2000);
      default: run_phases();
    endcase
    if (ports_case != "" && !finished)
      run_ports();

    if (node_write_stalls > 0)
      $display("%s: longest node write stall under traffic %0d cycles over %0d writes (limit %0d)", test_name,
               node_write_stall_max, node_write_stalls, NODE_WRITE_STALL_LIMIT);

    // nothing more may arrive
    clock_idle(QUIET_CYCLES);
    for (int r = 0; r < request_count; r++)
      if (request_state[r] == ISSUED) begin
        fail($sformatf("missing result: %s", describe(request_expect[r])));
        break;
      end
    finish_run();
  end

endmodule
