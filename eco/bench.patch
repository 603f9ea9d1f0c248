diff --git a/tb/lpm_cluster_tb.sv b/tb/lpm_cluster_tb.sv
index 62edb57..d38c7fe 100644
--- a/tb/lpm_cluster_tb.sv
+++ b/tb/lpm_cluster_tb.sv
@@ -137,6 +137,23 @@ module lpm_cluster_tb;
   bit response_late [MAX_REQUESTS];
   int packet_order [$];
 
+  // lanes that a lookup word may join, from the mask writes taken since the
+  // last reset (Interface, Frame table and masks): the lanes whose mask admits
+  // its table, or for a table that no lane admits the lanes with a non-zero
+  // mask, and none when every mask is 0. Words are numbered in take order
+  logic [14:0] lane_mask [4] = '{default: '0};
+  logic [3:0] request_lanes [MAX_REQUESTS];
+  longint request_seq [MAX_REQUESTS];
+  longint take_seq = 0;
+
+  // Each lane returns its results in take order, so the results of the words
+  // that only the lanes of a set S may join split into |S| sequences in take
+  // order, and no |S| + 1 of them leave in falling take order. run_tail[s][j]
+  // is the largest take number that ends a falling sequence of j such results
+  // of set s, for every set of two lanes or more (one lane is by_lane's check)
+  localparam int LANE_SETS = 16;
+  longint run_tail [LANE_SETS][5];
+
   // result log for throughput
   longint result_cycle [MAX_RESULTS];
   int result_total = 0;
@@ -238,13 +255,44 @@ module lpm_cluster_tb;
     return int'(request_expect[request][31:29]);
   endfunction
 
-  function automatic void issue(int request);
+  function automatic logic [3:0] word_lanes(logic [3:0] table_number);
+    logic [3:0] admitting;
+    logic [3:0] open;
+    admitting = '0;
+    open = '0;
+    for (int l = 0; l < 4; l++) begin
+      if (table_number != 4'hf && lane_mask[l][table_number])
+        admitting[l] = 1'b1;
+      if (lane_mask[l] != '0)
+        open[l] = 1'b1;
+    end
+    return admitting != '0 ? admitting : open;
+  endfunction
+
+  // a mask write is taken as a packet and holds the stream until it is done,
+  // so words taken after it join by the new mask
+  function automatic void note_packet(logic [1:0] valid, logic [159:0] data);
+    if (valid == 2'b11 && data[79:76] == 4'hf && data[63:60] == 4'd4)
+      lane_mask[data[56:55]] = data[94:80];
+  endfunction
+
+  function automatic void clear_runs();
+    foreach (run_tail[s, j])
+      run_tail[s][j] = -1;
+  endfunction
+
+  function automatic void issue(int request, logic [3:0] lanes);
     logic [11:0] tag;
     if (request < 0)
       return;
     tag = request_expect[request][26:15];
     request_state[request] = ISSUED;
     request_taken[request] = cycle;
+    request_lanes[request] = lanes;
+    request_seq[request] = take_seq++;
+    if (request_lane(request) < 4 && lanes != 4'b0001 << request_lane(request))
+      fail($sformatf("bench: the mask writes give lanes %b for tag %03h, which the vectors keep in lane %0d", lanes,
+                     tag, request_lane(request)));
     by_tag[tag].push_back(request);
     if (request_lane(request) < 4)
       by_lane[request_lane(request)].push_back(request);
@@ -268,6 +316,34 @@ module lpm_cluster_tb;
     return text;
   endfunction
 
+  // results of words that may join two lanes or more, against the runs of
+  // every set of two lanes or more that holds their lanes
+  function automatic void check_lane_runs(int request);
+    logic [3:0] lanes;
+    longint x;
+    lanes = request_lanes[request];
+    x = request_seq[request];
+    if (lanes == '0)
+      return;
+    for (int s = 1; s < LANE_SETS; s++) begin
+      int k;
+      int j;
+      k = $countones(s[3:0]);
+      if (k < 2 || (lanes & ~s[3:0]) != '0)
+        continue;
+      j = k;
+      while (j > 0 && run_tail[s][j] <= x)
+        j--;
+      if (j == k) begin
+        fail($sformatf("lanes %b order: tag %03h ends %0d results in falling take order, of words that only these %0d lanes may join",
+                       s[3:0], request_expect[request][26:15], k + 1, k));
+        for (int i = 1; i <= k; i++)
+          run_tail[s][i] = -1;
+      end else if (run_tail[s][j + 1] < x)
+        run_tail[s][j + 1] = x;
+    end
+  endfunction
+
   // A response stays one cycle in the staging register, where it takes one of
   // the two placement slots, and it leaves at the latest when the lookups
   // placed in that cycle retire (Specification, Response queue). Words taken
@@ -332,6 +408,7 @@ module lpm_cluster_tb;
         void'(by_lane[lane].pop_front());
     end
 
+    check_lane_runs(request);
     if (!request_packet[request])
       check_response_first(request);
     request_state[request] = DONE;
@@ -357,6 +434,7 @@ module lpm_cluster_tb;
     foreach (by_lane[l])
       by_lane[l].delete();
     packet_order.delete();
+    clear_runs();
     outstanding = 0;
     return dropped;
   endfunction
@@ -403,9 +481,10 @@ module lpm_cluster_tb;
     if (took) begin
       last_take = cycle;
       taken_since_reset = 1'b1;
+      note_packet(key_valid, key_data);
       for (int w = 0; w < 2; w++)
         if (key_valid[w])
-          issue(offer_request[w]);
+          issue(offer_request[w], is_packet({key_valid, key_data}) ? 4'b0000 : word_lanes(key_data[80*w+76 +: 4]));
     end
 
     if (rst_n !== 1'b1) begin
@@ -430,6 +509,7 @@ module lpm_cluster_tb;
       end
       low_edges++;
       high_edges = 0;
+      lane_mask = '{default: '0};
       taken_since_reset = 1'b0;
     end else begin
       if (low_edges > 0) begin
@@ -807,21 +887,44 @@ module lpm_cluster_tb;
       fail($sformatf("workload: %0d lookups per 1000 clocks is below 844", rate));
   endtask
 
-  // setup, one idle lookup, then the lookups at full rate
-  task automatic run_rate(int low, int high);
-    int rate;
+  // the loaded phase: setup, one idle lookup, then the lookups at full rate
+  task automatic rate_phase(string label, int low, int high, output int rate);
     longint start;
     longint stop;
-    load_phase(0);
     stream(0, first_lookup_beat);
     latency_probe(first_lookup_beat);
     start = cycle;
     stream(first_lookup_beat, beat_count);
     stop = last_take;
-    wait_drain(test_name);
-    report_rate(start, stop, test_name, rate);
+    wait_drain(label);
+    report_rate(start, stop, label, rate);
     if (rate < low || rate > high)
-      fail($sformatf("%0d lookups per 1000 clocks, outside %0d to %0d", rate, low, high));
+      fail($sformatf("%s: %0d lookups per 1000 clocks, outside %0d to %0d", label, rate, low, high));
+  endtask
+
+  task automatic run_rate(int low, int high);
+    int rate;
+    load_phase(0);
+    rate_phase(test_name, low, high, rate);
+    $display("FIGURE %s_lookups_per_kclk %0d", test_name, rate);
+  endtask
+
+  // phase 0 has tables split over the lanes and one word in ten of a table
+  // that no lane admits. phase 1 follows a minimum reset, with every table in
+  // two lanes, so the results of one table keep no order beyond that of two
+  // lanes. each phase is measured over its own full-rate part
+  task automatic run_schedule();
+    int rate;
+    load_phase(0);
+    rate_phase(test_name, 844, 2000, rate);
+    $display("FIGURE schedule_lookups_per_kclk %0d", rate);
+    if (phases < 2 || finished)
+      return;
+    load_phase(1);
+    reset_offering_first_beat();
+    rate_phase("shared", 844, 2000, rate);
+    $display("shared: idle latency %0d cycles", idle_latency);
+    $display("FIGURE shared_lookups_per_kclk %0d", rate);
   endtask
 
   // minimum reset, with the first beat of the loaded phase offered while
@@ -952,6 +1055,8 @@ module lpm_cluster_tb;
     case_name = test_name;
     if (test_name == "stalls")
       case_name = "workload";
+    if (test_name == "schedule")
+      phases = 2;
     if (test_name == "reset") begin
       phases = 2;
       ports_case = "reset_ports";
@@ -973,6 +1078,7 @@ module lpm_cluster_tb;
     $display("%s: case %s, %0d phases, port schedule %s, seed %0d, period %0.3f ns", test_name, case_name, phases,
              ports_case == "" ? "none" : ports_case, seed, period_ns);
 
+    clear_runs();
     // minimum reset, with the first beat offered from the cycle after it
     apply_reset(RESET_CYCLES);
 
@@ -980,7 +1086,7 @@ module lpm_cluster_tb;
       "workload": run_workload();
       "all_tables": run_rate(844, 2000);
       "one_lane": run_rate(450, 505);
-      "schedule": run_rate(844, 2000);
+      "schedule": run_schedule();
       default: run_phases();
     endcase
     if (ports_case != "" && !finished)
