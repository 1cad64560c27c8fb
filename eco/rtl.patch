diff -ru a/rtl/tpg_lane.v b/rtl/tpg_lane.v
--- a/rtl/tpg_lane.v
+++ b/rtl/tpg_lane.v
@@ -23,6 +23,7 @@
 );
 
     wire                   run;
+    wire [2:0]             mask;
     wire                   start;
     wire [35:0]            pedestal;
     wire [5:0]             gain_shift;
@@ -32,6 +33,7 @@
     wire [5:0]             tail_addr;
     wire [63:0]            tail_data;
     wire [63:0]            read_data;
+    wire [1:0]             decision_phase;
     wire                   tail_access;
     wire                   tail_write;
     wire                   tail_read;
@@ -59,6 +61,7 @@
         .cfg_write(cfg_write),
         .cfg_rdata(cfg_rdata),
         .run(run),
+        .mask(mask),
         .start(start),
         .pedestal(pedestal),
         .gain_shift(gain_shift),
@@ -138,14 +141,17 @@
         .tail_addr(tail_addr),
         .tail_data(tail_data),
         .read_data(read_data),
+        .decision_phase(decision_phase),
         .corr(corr),
         .energy(energy_s)
     );
 
     // Output register. The decision registers hold their last value while
     // the lane is stopped and for the first edge after a start, so the flag
-    // is qualified by run and its delayed copy.
-    wire keep = run & ~start & found_d;
+    // is qualified by run and its delayed copy. A masked channel is still
+    // decided and corrected, and only its report is dropped.
+    wire masked = decision_phase[1] ? mask[2] : (decision_phase[0] ? mask[1] : mask[0]);
+    wire keep = run & ~start & found_d & ~masked;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ru a/rtl/tpg_lane_regs.v b/rtl/tpg_lane_regs.v
--- a/rtl/tpg_lane_regs.v
+++ b/rtl/tpg_lane_regs.v
@@ -13,6 +13,7 @@
     input  wire         cfg_write,
     output reg  [15:0]  cfg_rdata,
     output reg          run,
+    output reg  [2:0]   mask,
     output wire         start,
     output wire [35:0]  pedestal,
     output wire [5:0]   gain_shift,
@@ -64,13 +65,16 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             run <= 1'b0;
+            mask <= 3'b000;
             run_d <= 1'b0;
             tail_rejected <= 1'b0;
             tail_addr <= 6'd0;
         end else begin
             run_d <= run;
-            if (cfg_write & sel_ctrl)
+            if (cfg_write & sel_ctrl) begin
                 run <= cfg_wdata[0];
+                mask <= cfg_wdata[3:1];
+            end
             if (cfg_write & sel_status)
                 tail_rejected <= 1'b0;
             else if (cmd_valid & run)
@@ -195,7 +199,7 @@
         case (cfg_addr[6:4])
             3'd0: begin
                 case (cfg_addr[3:0])
-                    4'h0: cfg_rdata = {15'd0, run};
+                    4'h0: cfg_rdata = {12'd0, mask, run};
                     4'h1: cfg_rdata = {14'd0, tail_rejected, run};
                     4'h2: cfg_rdata = {10'd0, tail_addr};
                     4'h4: cfg_rdata = data_word[0];
diff -ru a/rtl/tpg_lane_tail.v b/rtl/tpg_lane_tail.v
--- a/rtl/tpg_lane_tail.v
+++ b/rtl/tpg_lane_tail.v
@@ -25,6 +25,7 @@
     input  wire [5:0]             tail_addr,
     input  wire [63:0]            tail_data,
     output reg  [63:0]            read_data,
+    output wire [1:0]             decision_phase,
     output reg  [18*TAIL_LEN-1:0] corr,
     output wire [9:0]             energy
 );
@@ -123,6 +124,10 @@
             read_data <= ram_rdata;
     end
 
+    // While the lane runs, the address register holds the phase of the value
+    // that is decided in the following cycle.
+    assign decision_phase = ram_addr[5:4];
+
     tail_ram u_ram (
         .clk(macro_clk),
         .enable(macro_enable),
