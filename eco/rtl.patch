diff --git a/rtl/lpm_hub.sv b/rtl/lpm_hub.sv
index 26df5d4..dc074a7 100644
--- a/rtl/lpm_hub.sv
+++ b/rtl/lpm_hub.sv
@@ -65,6 +65,7 @@ module lpm_hub
   logic [LANES-1:0]              lane_clk;
   logic [LANES-1:0]              room_one;
   logic [LANES-1:0]              room_two;
+  logic [LANES-1:0][QUEUE_DEPTH-1:0] queue_load;
   logic [LANES-1:0]              available;
   logic [LANES-1:0]              queue_empty;
   logic [LANES-1:0][80:0]        queue_head;
@@ -104,13 +105,17 @@ module lpm_hub
 
   assign ready_next = intake_room & cluster_ready;
 
-  lpm_key_join u_join (
+  lpm_key_join #(
+    .DEPTH (QUEUE_DEPTH)
+  ) u_join (
+    .clk           (clk),
     .head_valid    (head_valid),
     .head_header   (head_header),
     .head_target   (head_target),
     .first_tag     (head_word[0][75:64]),
     .room_one      (room_one),
     .room_two      (room_two),
+    .load          (queue_load),
     .any_lane      (|lane_open),
     .config_idle   (config_idle),
     .response_room (response_room),
@@ -198,7 +203,8 @@ module lpm_hub
       .room_one    (room_one[lane]),
       .room_two    (room_two[lane]),
       .empty       (queue_empty[lane]),
-      .pending     (pending[lane])
+      .pending     (pending[lane]),
+      .load        (queue_load[lane])
     );
 
     // Frame counter, one-hot and three cycles ahead of the select that uses the
diff --git a/rtl/lpm_key_join.sv b/rtl/lpm_key_join.sv
index 6977933..ddc130f 100644
--- a/rtl/lpm_key_join.sv
+++ b/rtl/lpm_key_join.sv
@@ -1,12 +1,16 @@
 module lpm_key_join
   import lpm_pkg::*;
-(
+#(
+  parameter int DEPTH = 8
+) (
+  input  logic                  clk,
   input  logic [1:0]            head_valid,
   input  logic [1:0]            head_header,
   input  logic [1:0][LANES-1:0] head_target,
   input  logic [11:0]           first_tag,
   input  logic [LANES-1:0]      room_one,
   input  logic [LANES-1:0]      room_two,
+  input  logic [LANES-1:0][DEPTH-1:0] load,
   input  logic                  any_lane,
   input  logic                  config_idle,
   input  logic                  response_room,
@@ -19,28 +23,78 @@ module lpm_key_join
 );
 
   logic [LANES-1:0] first_fit;
-  logic [LANES-1:0] second_fit;
-  logic [LANES-1:0] second_room;
+  logic [LANES-1:0] second_open;
   logic [LANES-1:0] second_after;
+  logic [LANES-1:0] second_if [LANES];
   logic             take_first;
   logic             take_second;
+  logic [LANES-1:0] ahead [LANES];
 
-  // first word goes to the first lane in order that it may join and that has room
+  // load a is below load b, both thermometers
+  function automatic logic below(logic [DEPTH-1:0] a, logic [DEPTH-1:0] b);
+    return |(b & ~a);
+  endfunction
+
+  // The order of the lanes is compared from the loads a cycle ahead and
+  // registered, which keeps the comparison out of the join's path. Each pair
+  // of lanes has one register, set while the lower lane holds no more words
+  // than the higher one. Bit k of ahead[l] is set when lane k comes before
+  // lane l.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
+    assign ahead[lane][lane] = 1'b0;
+
+    for (genvar other = lane + 1; other < LANES; other++) begin : g_pair
+      logic lower_first;
+
+      always_ff @(posedge clk) begin
+        lower_first <= ~below(load[other], load[lane]);
+      end
+
+      assign ahead[lane][other] = ~lower_first;
+      assign ahead[other][lane] = lower_first;
+    end
+  end
+
+  // first word goes to the least loaded lane that it may join and that has room
   assign first_fit = head_target[0] & room_one;
   assign take_first = config_idle & head_valid[0] & ~head_header[0] & |first_fit;
-  assign join_first = take_first ? first_fit & ~(first_fit - 1'b1) : '0;
 
-  // Second word sees the room left by the first. Whether it fits is formed
-  // for each lane the first may take, beside the first word's choice.
-  assign second_room = (join_first & room_two) | (~join_first & room_one);
-  assign second_fit = head_target[1] & second_room;
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_first
+    assign join_first[lane] = take_first & first_fit[lane] & ~|(first_fit & ahead[lane]);
+  end
+
+  // The second word's lane is formed for each lane that the first may take,
+  // beside the first word's choice, which then only selects one. It goes to
+  // another lane than the first where one fits.
+  assign second_open = head_target[1] & room_one;
+
+  for (genvar first = 0; first < LANES; first++) begin : g_if_first
+    logic [LANES-1:0] others;
 
-  for (genvar lane = 0; lane < LANES; lane++) begin : g_after
-    assign second_after[lane] = |(head_target[1] & room_one & ~(LANES'(1) << lane)) | (head_target[1][lane] & room_two[lane]);
+    assign others = second_open & ~(LANES'(1) << first);
+    assign second_after[first] = |others | (head_target[1][first] & room_two[first]);
+
+    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+      if (lane == first) begin : g_same
+        assign second_if[first][lane] = head_target[1][lane] & room_two[lane] & ~|others;
+      end
+      else begin : g_other
+        assign second_if[first][lane] = others[lane] & ~|(others & ahead[lane]);
+      end
+    end
   end
 
   assign take_second = take_first & head_valid[1] & ~head_header[1] & |(join_first & second_after);
-  assign join_second = take_second ? second_fit & ~(second_fit - 1'b1) : '0;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_second
+    logic [LANES-1:0] chosen;
+
+    for (genvar first = 0; first < LANES; first++) begin : g_first
+      assign chosen[first] = second_if[first][lane];
+    end
+
+    assign join_second[lane] = take_second & |(join_first & chosen);
+  end
 
   // packets go whole to the configuration unit
   assign packet_accept = config_idle & head_valid[0] & head_header[0] & head_valid[1];
diff --git a/rtl/lpm_key_queue.sv b/rtl/lpm_key_queue.sv
index 8d84475..565764e 100644
--- a/rtl/lpm_key_queue.sv
+++ b/rtl/lpm_key_queue.sv
@@ -15,7 +15,8 @@ module lpm_key_queue #(
   output logic             room_one,
   output logic             room_two,
   output logic             empty,
-  output logic             pending
+  output logic             pending,
+  output logic [DEPTH-1:0] load
 );
 
   localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;
@@ -92,6 +93,9 @@ module lpm_key_queue #(
 
   assign empty = ~occupied[0];
 
+  // keys held and words on their way in, as a thermometer like occupied
+  assign load = push_first & push_second ? {occupied[DEPTH-3:0], 2'b11} : push_first | push_second ? {occupied[DEPTH-2:0], 1'b1} : occupied;
+
   // Ring of keys with one-hot pointers, so a pop moves no data. Each group of
   // bits has its own copy of the pointers and of the push and pop flags, to
   // keep the fanout of every select bit to the group width.
