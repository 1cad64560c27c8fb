diff -ru a/rtl/laholm_tpg.v b/rtl/laholm_tpg.v
--- a/rtl/laholm_tpg.v
+++ b/rtl/laholm_tpg.v
@@ -88,6 +88,8 @@
 wire        evt_marked;
 wire        evt_mark_error;
 wire        evt_collision;
+wire        frame_sent;
+wire [23:0] frame_hits;
 wire [8:0]  trig_latency;
 wire [2:0]  win_before;
 wire [2:0]  win_after;
@@ -119,6 +121,8 @@
     .evt_marked     (evt_marked),
     .evt_mark_error (evt_mark_error),
     .evt_collision  (evt_collision),
+    .frame_sent     (frame_sent),
+    .frame_hits     (frame_hits),
     .trig_latency   (trig_latency),
     .win_before     (win_before),
     .win_after      (win_after),
@@ -178,7 +182,9 @@
     .evt_dropped    (evt_dropped),
     .evt_marked     (evt_marked),
     .evt_mark_error (evt_mark_error),
-    .evt_collision  (evt_collision)
+    .evt_collision  (evt_collision),
+    .frame_sent     (frame_sent),
+    .frame_hits     (frame_hits)
 );
 
 // partitions
diff -ru a/rtl/reg_map.v b/rtl/reg_map.v
--- a/rtl/reg_map.v
+++ b/rtl/reg_map.v
@@ -24,6 +24,8 @@
     input             evt_marked,
     input             evt_mark_error,
     input             evt_collision,
+    input             frame_sent,
+    input      [23:0] frame_hits,
     // register values
     output     [8:0]  trig_latency,
     output     [2:0]  win_before,
@@ -56,6 +58,8 @@
 localparam [7:0] ADDR_COLLISIONS = 8'h0B;
 localparam [7:0] ADDR_CLEAR = 8'h0C;
 localparam [7:0] ADDR_CROSSING = 8'h0D;
+localparam [7:0] ADDR_HIT_SELECT = 8'h0E;
+localparam [7:0] ADDR_HIT_COUNT = 8'h0F;
 
 reg         stage_write;
 reg         stage_read;
@@ -112,6 +116,7 @@
 wire       offset_write = top_write & (offset == ADDR_CMD_OFFSET);
 wire       scratch_write = top_write & (offset == ADDR_SCRATCH);
 wire       clear = top_write & (offset == ADDR_CLEAR);
+wire       hit_select_write = top_write & (offset == ADDR_HIT_SELECT);
 
 // latency bounds, WA + 8 <= L <= 459 - 17 WB - 16 WA
 wire [15:0] check_latency = latency_write ? stage_data : {7'd0, trig_latency};
@@ -244,6 +249,29 @@
     end
 end
 
+// hit counter of one channel
+// A frame is counted in the cycle before its word 0 is on trg_data. A
+// HIT_SELECT write drops the frame of its own cycle, which the old channel
+// selected, while CLEAR keeps it as the other counters do.
+reg  [4:0]  hit_select;
+reg  [15:0] hit_count;
+wire [31:0] hit_lines = {8'd0, frame_hits};
+wire        hit = frame_sent & hit_lines[hit_select];
+
+always @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+        hit_select <= 5'd0;
+        hit_count <= 16'd0;
+    end else if (hit_select_write) begin
+        hit_select <= stage_data[4:0];
+        hit_count <= 16'd0;
+    end else if (clear) begin
+        hit_count <= {15'd0, hit};
+    end else if (hit & ~&hit_count) begin
+        hit_count <= hit_count + 16'd1;
+    end
+end
+
 // top read
 wire [15:0] status = {10'd0, collision_seen, write_refused, mark_error_seen, locked, last_phase};
 reg  [15:0] top_value;
@@ -263,6 +291,8 @@
         ADDR_REFUSED: top_value = refused;
         ADDR_COLLISIONS: top_value = collisions;
         ADDR_CROSSING: top_value = {4'd0, crossing};
+        ADDR_HIT_SELECT: top_value = {11'd0, hit_select};
+        ADDR_HIT_COUNT: top_value = hit_count;
         default: top_value = 16'd0;
     endcase
 end
diff -ru a/rtl/tpg_frame_path.v b/rtl/tpg_frame_path.v
--- a/rtl/tpg_frame_path.v
+++ b/rtl/tpg_frame_path.v
@@ -36,7 +36,9 @@
     output wire         evt_dropped,
     output wire         evt_marked,
     output wire         evt_mark_error,
-    output wire         evt_collision
+    output wire         evt_collision,
+    output wire         frame_sent,
+    output wire [23:0]  frame_hits
 );
 
     // Cycles from the load of part_smp to the load of the partitions'
@@ -161,6 +163,10 @@
         .trg_first(trg_first)
     );
 
+    // sent frames' hit maps, for the hit counter
+    assign frame_sent = out_tag[3];
+    assign frame_hits = head_hits;
+
     // accept queue
     wire        pop;
     wire        held;
