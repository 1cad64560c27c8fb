diff -ru a/tb/laholm_tb.sv b/tb/laholm_tb.sv
--- a/tb/laholm_tb.sv
+++ b/tb/laholm_tb.sv
@@ -3,8 +3,11 @@
 
 module laholm_tb;
 
-  localparam int MAX_CORE = 1 << 17;
-  localparam int MAX_DL = 1 << 16;
+  // the hit counter's saturation case needs 65,535 hit frames, one every other crossing
+  localparam int MAX_CORE = 1 << 19;
+  localparam int MAX_DL = 1 << 18;
+  localparam int MAX_CASES = 8;
+  localparam int HIT_ROWS = 512;
   localparam int SHOWN = 10;
   localparam int FLAG_WORKLOAD = 1;
   localparam int FLAG_CONTINUOUS = 2;
@@ -53,8 +56,18 @@
   logic [11:0]  dl_mem [0:MAX_DL-1];
   logic [51:0]  exp_mem [0:MAX_CORE-1];
 
+  // Each row names one HIT_SELECT or HIT_COUNT reply, in the order of the
+  // replies: {address, channel or value, count from cycle, read arrival cycle}.
+  logic [79:0]  hit_mem [0:HIT_ROWS-1];
+
+  string   test_list;
   string   test_name;
+  string   case_dir;
   string   own_source;
+  string   case_names [0:MAX_CASES-1];
+  int      case_count;
+  longint  base_ps;
+  longint  deadline_ps;
   longint  core_half;
   longint  dl_half;
   longint  dl_phase;
@@ -77,6 +90,7 @@
   int      own_errors;
   int      frames_seen;
   int      packets_seen;
+  int      failed_cases;
 
   // the simulator ends the time step after $finish, so the caller is held here
   task automatic fail_now(input string text);
@@ -88,7 +102,7 @@
 
   task automatic wait_until(input longint ps);
     real target;
-    target = real'(ps) / 1000.0;
+    target = real'(base_ps + ps) / 1000.0;
     if (target > $realtime)
       #(target - $realtime);
   endtask
@@ -118,6 +132,15 @@
   logic [95:0] packet_frame;
   logic [15:0] next_event;
   logic        previous_valid;
+  logic [10:0] reply_address;
+
+  // hit counter
+  int          hit_rows;
+  int          hit_next;
+  int          hit_seen [0:HIT_ROWS-1];
+  logic        hit_unknown [0:HIT_ROWS-1];
+  int          hit_frame;
+  logic [31:0] hit_word0;
 
   task automatic own_error(input int cycle, input string text);
     own_errors++;
@@ -160,6 +183,53 @@
     end
   endtask
 
+  // hit counter: frames of the selected channel seen on trg_data against HIT_COUNT replies
+  task automatic count_hit_frame(input int frame, input logic [31:0] word0, input logic [31:0] word1,
+                                 input logic word1_seen);
+    logic [23:0] hits;
+    hits = {word0[19:0], word1[31:28]};
+    for (int n = hit_next; n < hit_rows; n++) begin
+      int channel;
+      channel = int'(hit_mem[n][71:64]);
+      if (hit_mem[n][79:72] != 8'h0F || channel > 23)
+        continue;
+      if (frame < int'(hit_mem[n][63:32]) || frame > int'(hit_mem[n][31:0]) + 1)
+        continue;
+      if (channel < 4 && !word1_seen)
+        hit_unknown[n] = 1'b1;
+      else if (hits[channel])
+        hit_seen[n]++;
+    end
+  endtask
+
+  task automatic check_hit_reply(input int cycle, input logic [10:0] address, input logic [15:0] data);
+    int          arrival;
+    logic [15:0] want;
+    if (hit_next >= hit_rows) begin
+      own_error(cycle, $sformatf("reply %04h from %03h, beyond the %0d hit counter rows", data, address, hit_rows));
+      return;
+    end
+    arrival = int'(hit_mem[hit_next][31:0]);
+    if (address != {3'd0, hit_mem[hit_next][79:72]}) begin
+      own_error(cycle, $sformatf("reply from %03h, where hit counter row %0d reads %03h arriving in cycle %0d",
+                                 address, hit_next, hit_mem[hit_next][79:72], arrival));
+    end else if (address == 11'h00E) begin
+      want = {8'd0, hit_mem[hit_next][71:64]};
+      if (data != want)
+        own_error(cycle, $sformatf("HIT_SELECT read arriving in cycle %0d returns %04h, expected %04h", arrival, data, want));
+    end else if (hit_unknown[hit_next]) begin
+      own_error(cycle, $sformatf("HIT_COUNT read arriving in cycle %0d: a frame cut after word 0 hides the hit bit",
+                                 arrival));
+    end else begin
+      want = hit_seen[hit_next] > 65535 ? 16'hFFFF : 16'(hit_seen[hit_next]);
+      if (data != want)
+        own_error(cycle, $sformatf("HIT_COUNT read arriving in cycle %0d returns %04h, but %0d frames of channel %0d were sent in cycles %0d to %0d",
+                                   arrival, data, hit_seen[hit_next], hit_mem[hit_next][71:64],
+                                   hit_mem[hit_next][63:32], arrival + 1));
+    end
+    hit_next++;
+  endtask
+
   task automatic own_checks(input int cycle, input logic first, input logic [31:0] data,
                             input logic valid, input logic packet_first, input logic [15:0] word);
     logic mark;
@@ -179,6 +249,7 @@
       packet_position = 0;
       next_event = 16'd0;
       previous_valid = 1'b0;
+      hit_frame = -1;
       return;
     end
 
@@ -210,9 +281,16 @@
       frame_position = 0;
       frame_bits[95:64] = data;
       frames_seen++;
+      if (hit_frame >= 0)
+        count_hit_frame(hit_frame, hit_word0, 32'd0, 1'b0);
+      hit_frame = cycle;
+      hit_word0 = data;
     end else if (frame_position == 0) begin
       frame_position = 1;
       frame_bits[63:32] = data;
+      if (hit_frame >= 0)
+        count_hit_frame(hit_frame, hit_word0, data, 1'b1);
+      hit_frame = -1;
     end else if (frame_position == 1) begin
       frame_position = 2;
       frame_bits[31:0] = data;
@@ -260,6 +338,7 @@
       end else if (word[15:14] == 2'b11) begin
         packet_event = 1'b0;
         packet_length = 2;
+        reply_address = word[10:0];
         if (word[13:11] != 0)
           own_error(cycle, $sformatf("reply header %04h", word));
       end else begin
@@ -277,6 +356,8 @@
           own_error(cycle, $sformatf("event number %0d, expected %0d", word, next_event));
         next_event = word + 16'd1;
       end
+      if (!packet_event && packet_position == 1 && hit_rows > 0 && (reply_address == 11'h00E || reply_address == 11'h00F))
+        check_hit_reply(cycle, reply_address, word);
       if (packet_event && packet_position == 2 && word[15:12] != 0)
         own_error(cycle, $sformatf("event crossing word %04h", word));
       if (packet_event && packet_position >= 3) begin
@@ -343,18 +424,8 @@
     end
   endtask
 
-  initial begin
-    clk_core = 1'b0;
-    clk_dl = 1'b0;
-    rst_core_n = 1'b0;
-    rst_dl_n = 1'b0;
-    smp_data = '0;
-    smp_mark = 1'b0;
-    dl_data = '0;
-    scan_en = 1'b0;
-    test_mode = 1'b0;
-    scan_in = '0;
-    started = 0;
+  // own check state and counts of one case
+  task automatic start_case();
     cycles_done = 0;
     mismatches = 0;
     own_errors = 0;
@@ -384,16 +455,27 @@
     packet_frame = '0;
     next_event = '0;
     previous_valid = 1'b0;
+    reply_address = '0;
+    hit_rows = 0;
+    hit_next = 0;
+    hit_frame = -1;
+    hit_word0 = '0;
+    for (int n = 0; n < HIT_ROWS; n++) begin
+      hit_seen[n] = 0;
+      hit_unknown[n] = 1'b0;
+    end
     for (int n = 0; n < 16; n++)
       param_mem[n] = '0;
-    test_name = "";
-    own_source = "dut";
-    period_ns = 0.0;
+  endtask
 
-    if (!$value$plusargs("test=%s", test_name))
-      fail_now("no +test=NAME given");
-    void'($value$plusargs("own=%s", own_source));
-    $readmemh({"tests/cases/top/", test_name, ".param.hex"}, param_mem);
+  // one case: vectors from the case folder, both resets asserted at its time zero
+  task automatic run_case(input int index);
+    string prefix;
+    test_name = case_names[index];
+    prefix = {"tests/cases/", case_dir, "/", test_name};
+    start_case();
+
+    $readmemh({prefix, ".param.hex"}, param_mem);
     core_half = longint'(param_mem[0]);
     dl_half = longint'(param_mem[1]);
     dl_phase = longint'(param_mem[2]);
@@ -403,30 +485,52 @@
     first_compared = int'(param_mem[6]);
     traffic_start = int'(param_mem[8]);
     traffic_end = int'(param_mem[9]);
+    hit_rows = int'(param_mem[10]);
     if (core_cycles <= 0 || core_cycles > MAX_CORE || dl_edges <= 0 || dl_edges > MAX_DL || core_half <= 0 || dl_half <= 0)
-      fail_now($sformatf("case %s has no usable parameters", test_name));
-    $readmemh({"tests/cases/top/", test_name, ".core.hex"}, core_mem, 0, core_cycles - 1);
-    $readmemh({"tests/cases/top/", test_name, ".dl.hex"}, dl_mem, 0, dl_edges - 1);
-    $readmemh({"tests/cases/top/", test_name, ".exp.hex"}, exp_mem, 0, core_cycles - 1);
+      fail_now($sformatf("case %s has no usable parameters", prefix));
+    if (hit_rows < 0 || hit_rows > HIT_ROWS)
+      fail_now($sformatf("case %s has %0d hit counter rows, at most %0d", prefix, hit_rows, HIT_ROWS));
+    $readmemh({prefix, ".core.hex"}, core_mem, 0, core_cycles - 1);
+    $readmemh({prefix, ".dl.hex"}, dl_mem, 0, dl_edges - 1);
+    $readmemh({prefix, ".exp.hex"}, exp_mem, 0, core_cycles - 1);
+    if (hit_rows > 0) begin
+      for (int n = 0; n < hit_rows; n++)
+        hit_mem[n] = '0;
+      $readmemh({prefix, ".hit.hex"}, hit_mem, 0, hit_rows - 1);
+      for (int n = 0; n < hit_rows; n++)
+        if (hit_mem[n][79:72] != 8'h0E && hit_mem[n][79:72] != 8'h0F)
+          fail_now($sformatf("case %s: hit counter row %0d reads no HIT_SELECT or HIT_COUNT", prefix, n));
+    end
     if (core_mem[0][105] || dl_mem[0][8])
       fail_now("a case must start with both resets asserted");
 
     // +period_ns comes last and names the core clock; the vectors carry their own half periods
-    if ($value$plusargs("period_ns=%f", period_ns)) begin
+    if (period_ns > 0.0) begin
       if (2.0 * real'(core_half) / 1000.0 > 1.01 * period_ns || 2.0 * real'(core_half) / 1000.0 < 0.99 * period_ns)
         fail_now($sformatf("case %s runs clk_core at %.4f ns, not within 1%% of %.4f ns", test_name,
                            2.0 * real'(core_half) / 1000.0, period_ns));
     end
-    if ((flags & FLAG_RANDOM_START) != 0 && !$test$plusargs("verilator+rand+reset+2"))
-      fail_now("this case is meant to start from a random state: add +verilator+rand+reset+2");
-    if ($test$plusargs("verilator+rand+reset+2") && start_probe == 64'd0)
-      fail_now("+verilator+rand+reset+2 given, but the state did not start at random");
+    if ((flags & FLAG_RANDOM_START) != 0 && (index > 0 || !$test$plusargs("verilator+rand+reset+2")))
+      fail_now("this case is meant to start from a random state: run it first, with +verilator+rand+reset+2");
 
-    $display("test %s: %0d core cycles at %.4f ns, %0d downlink edges at %.4f ns", test_name, core_cycles,
+    $display("test %s: %0d core cycles at %.4f ns, %0d downlink edges at %.4f ns", prefix, core_cycles,
              2.0 * real'(core_half) / 1000.0, dl_edges, 2.0 * real'(dl_half) / 1000.0);
 
+    // A later case starts 1 us after the last, from both resets and both clocks low.
+    if (index > 0) begin
+      rst_core_n = 1'b0;
+      rst_dl_n = 1'b0;
+      clk_core = 1'b0;
+      clk_dl = 1'b0;
+      base_ps = (longint'($realtime * 1000.0) / 1000 + 1000) * 1000;
+    end
+    deadline_ps = base_ps + 2 * core_half * core_cycles + 1000000;
+    wait_until(0);
     started = GO;
-    drive_core();
+    fork
+      drive_core();
+      drive_dl();
+    join
 
     if (cycles_done != core_cycles)
       own_error(cycles_done, $sformatf("only %0d of %0d cycles checked", cycles_done, core_cycles));
@@ -441,25 +545,81 @@
         $display("latency from %0d frames: %0d to %0d cycles", latency_count, latency_min, latency_max);
       end
     end
+    if (hit_next != hit_rows)
+      own_error(core_cycles, $sformatf("%0d of %0d hit counter replies seen", hit_next, hit_rows));
+    else if (hit_rows > 0)
+      $display("test %s: %0d hit counter replies checked against the frames on trg_data", test_name, hit_rows);
     $display("test %s: %0d cycles, %0d frames, %0d packets, %0d mismatches, %0d failed checks", test_name,
              cycles_done, frames_seen, packets_seen, mismatches, own_errors);
-    if (mismatches == 0 && own_errors == 0)
+    if (mismatches != 0 || own_errors != 0)
+      failed_cases++;
+  endtask
+
+  initial begin
+    clk_core = 1'b0;
+    clk_dl = 1'b0;
+    rst_core_n = 1'b0;
+    rst_dl_n = 1'b0;
+    smp_data = '0;
+    smp_mark = 1'b0;
+    dl_data = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    started = 0;
+    failed_cases = 0;
+    base_ps = 0;
+    deadline_ps = 0;
+    test_list = "";
+    case_dir = "top";
+    own_source = "dut";
+    period_ns = 0.0;
+
+    // +test=NAME, or several names joined by commas, run one after another from tests/cases/FOLDER
+    if (!$value$plusargs("test=%s", test_list))
+      fail_now("no +test=NAME given");
+    void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("own=%s", own_source));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    case_count = 0;
+    begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_list.len(); i++) begin
+        if (i == test_list.len() || test_list.getc(i) == ",") begin
+          if (i == from || case_count == MAX_CASES)
+            fail_now($sformatf("+test=%s: give one to %0d names, joined by commas", test_list, MAX_CASES));
+          case_names[case_count] = test_list.substr(from, i - 1);
+          case_count++;
+          from = i + 1;
+        end
+      end
+    end
+    if ($test$plusargs("verilator+rand+reset+2") && start_probe == 64'd0)
+      fail_now("+verilator+rand+reset+2 given, but the state did not start at random");
+
+    for (int index = 0; index < case_count; index++)
+      run_case(index);
+
+    if (case_count > 1)
+      $display("%0d cases, %0d failed", case_count, failed_cases);
+    if (failed_cases == 0)
       $display("BENCH PASS");
-    else
+    else if (case_count == 1)
       $display("BENCH FAIL %0d mismatches, %0d failed checks", mismatches, own_errors);
+    else
+      $display("BENCH FAIL %0d of %0d cases", failed_cases, case_count);
     $finish;
   end
 
+  // watchdog on simulated time, against the end of the case that runs
   initial begin
     wait (started == GO);
-    drive_dl();
-  end
-
-  // watchdog on simulated time
-  initial begin
-    wait (started == GO);
-    wait_until(2 * core_half * core_cycles + 1000000);
-    fail_now("watchdog: the run did not end in time");
+    forever begin
+      #1000;
+      if ($realtime * 1000.0 > real'(deadline_ps))
+        fail_now($sformatf("watchdog: test %s did not end in time", test_name));
+    end
   end
 
 endmodule
