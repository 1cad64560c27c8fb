// Top-level testbench of laholm_tpg: replays tests/cases vectors and checks every output cycle
`default_nettype none

module laholm_tb;

  localparam int MAX_CORE = 1 << 17;
  localparam int MAX_DL = 1 << 16;
  localparam int SHOWN = 10;
  localparam int FLAG_WORKLOAD = 1;
  localparam int FLAG_CONTINUOUS = 2;
  localparam int FLAG_RANDOM_START = 4;

  // design ports
  logic         clk_core;
  logic         clk_dl;
  logic         rst_core_n;
  logic         rst_dl_n;
  logic [103:0] smp_data;
  logic         smp_mark;
  logic [7:0]   dl_data;
  logic         scan_en;
  logic         test_mode;
  logic [38:0]  scan_in;
  wire  [38:0]  scan_out;
  wire  [31:0]  trg_data;
  wire          trg_first;
  wire  [15:0]  ro_data;
  wire          ro_valid;
  wire          ro_first;

  laholm_tpg dut (
    .clk_core   (clk_core),
    .clk_dl     (clk_dl),
    .rst_core_n (rst_core_n),
    .rst_dl_n   (rst_dl_n),
    .smp_data   (smp_data),
    .smp_mark   (smp_mark),
    .trg_data   (trg_data),
    .trg_first  (trg_first),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_first   (ro_first),
    .dl_data    (dl_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // vectors
  logic [31:0]  param_mem [0:15];
  logic [107:0] core_mem [0:MAX_CORE-1];
  logic [11:0]  dl_mem [0:MAX_DL-1];
  logic [51:0]  exp_mem [0:MAX_CORE-1];

  string   test_name;
  string   own_source;
  longint  core_half;
  longint  dl_half;
  longint  dl_phase;
  int      core_cycles;
  int      dl_edges;
  int      flags;
  int      first_compared;
  int      traffic_start;
  int      traffic_end;
  real     period_ns;

  // never assigned: shows whether the simulator filled the state at random
  logic [63:0] start_probe;

  // set once the vectors are read; a magic value, since the state may start at random
  localparam int unsigned GO = 32'hA5C3_0F96;
  int unsigned started;
  int      cycles_done;
  int      mismatches;
  int      own_errors;
  int      frames_seen;
  int      packets_seen;

  // the simulator ends the time step after $finish, so the caller is held here
  task automatic fail_now(input string text);
    $display("BENCH FAIL %s", text);
    $finish;
    forever
      #1000;
  endtask

  task automatic wait_until(input longint ps);
    real target;
    target = real'(ps) / 1000.0;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // own checks from the specification

  int          quiet_until;
  int          last_first;
  int          last_mark;
  int          frame_position;
  logic [95:0] frame_bits;
  logic        have_crossing;
  logic [11:0] last_crossing;
  int          marks_since_reset;
  int          mark_cycle [0:4095];
  int          latency_min;
  int          latency_max;
  int          latency_count;
  int          window_first;
  int          window_last;
  int          window_frames;
  int          packet_position;
  int          packet_length;
  logic        packet_event;
  logic        packet_missing;
  int          packet_frame_word;
  logic [95:0] packet_frame;
  logic [15:0] next_event;
  logic        previous_valid;

  task automatic own_error(input int cycle, input string text);
    own_errors++;
    if (own_errors <= SHOWN)
      $display("cycle %0d: check failed: %s", cycle, text);
  endtask

  function automatic int ones24(input logic [23:0] value);
    int count = 0;
    for (int b = 0; b < 24; b++)
      count += int'(value[b]);
    return count;
  endfunction

  // hit map and pulse slots of a 96-bit frame
  task automatic check_frame(input int cycle, input logic [95:0] frame, input string where);
    logic [23:0] hits;
    logic [4:0]  channel [0:3];
    logic [9:0]  energy [0:3];
    int          real_slots;
    logic [23:0] taken;
    hits = frame[83:60];
    taken = '0;
    for (int s = 0; s < 4; s++) begin
      channel[s] = frame[59 - 15 * s -: 5];
      energy[s] = frame[54 - 15 * s -: 10];
    end
    real_slots = ones24(hits) < 4 ? ones24(hits) : 4;
    for (int s = 0; s < 4; s++) begin
      if (s < real_slots) begin
        if (channel[s] > 23 || !hits[channel[s]] || taken[channel[s]])
          own_error(cycle, $sformatf("%s: slot %0d holds channel %0d, hit map %06h", where, s, channel[s], hits));
        else
          taken[channel[s]] = 1'b1;
        if (s > 0 && (energy[s] > energy[s - 1] || (energy[s] == energy[s - 1] && channel[s] < channel[s - 1])))
          own_error(cycle, $sformatf("%s: slot %0d (%0d, %0d) out of order", where, s, channel[s], energy[s]));
      end else if (channel[s] != 5'd31 || energy[s] != 10'd0) begin
        own_error(cycle, $sformatf("%s: empty slot %0d holds channel %0d energy %0d", where, s, channel[s], energy[s]));
      end
    end
  endtask

  task automatic own_checks(input int cycle, input logic first, input logic [31:0] data,
                            input logic valid, input logic packet_first, input logic [15:0] word);
    logic mark;
    logic in_reset;
    mark = core_mem[cycle][104];
    in_reset = !core_mem[cycle][105];

    // core reset: outputs cleared at once, packets and frames lost
    if (in_reset) begin
      if (first || data != 0 || valid || packet_first || word != 0)
        own_error(cycle, "outputs not 0 during a core reset");
      quiet_until = cycle + 40;
      last_first = -1;
      frame_position = 3;
      have_crossing = 1'b0;
      marks_since_reset = 0;
      packet_position = 0;
      next_event = 16'd0;
      previous_valid = 1'b0;
      return;
    end

    // phase marks
    if (mark) begin
      if (last_mark >= 0 && cycle - last_mark != 3)
        quiet_until = cycle + 24 > quiet_until ? cycle + 24 : quiet_until;
      last_mark = cycle;
      mark_cycle[marks_since_reset % 4096] = cycle;
      marks_since_reset++;
    end

    // frames: three words each, one frame per crossing, 14 cycles after the phase-0 words
    if (first) begin
      // output entry i is on the ports during cycle i+1
      if (cycle < 13 || !core_mem[cycle - 13][104])
        own_error(cycle, "frame word 0 not 14 cycles after a phase-0 word");
      if (cycle > quiet_until && last_first >= 0 && cycle - last_first != 3)
        own_error(cycle, $sformatf("frame %0d cycles after the previous one", cycle - last_first));
      if (cycle > quiet_until && frame_position < 2)
        own_error(cycle, "frame cut short");
      if (cycle >= traffic_start && cycle < traffic_end) begin
        if (window_frames == 0)
          window_first = cycle;
        window_last = cycle;
        window_frames++;
      end
      last_first = cycle;
      frame_position = 0;
      frame_bits[95:64] = data;
      frames_seen++;
    end else if (frame_position == 0) begin
      frame_position = 1;
      frame_bits[63:32] = data;
    end else if (frame_position == 1) begin
      frame_position = 2;
      frame_bits[31:0] = data;
      check_frame(cycle, frame_bits, "frame");
      if ((flags & FLAG_CONTINUOUS) != 0 && have_crossing && frame_bits[95:84] != last_crossing + 12'd1)
        own_error(cycle, $sformatf("crossing %0d follows %0d", frame_bits[95:84], last_crossing));
      if ((flags & FLAG_WORKLOAD) != 0 && marks_since_reset > int'(frame_bits[95:84]) + 1) begin
        int latency;
        latency = (cycle - 1) - mark_cycle[(int'(frame_bits[95:84]) + 1) % 4096];
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        latency_count++;
        if (latency != 14)
          own_error(cycle, $sformatf("frame of crossing %0d has latency %0d", frame_bits[95:84], latency));
      end
      have_crossing = 1'b1;
      last_crossing = frame_bits[95:84];
    end else begin
      frame_position = 3;
      if (data != 0 && cycle > quiet_until)
        own_error(cycle, $sformatf("trg_data %08h outside a frame", data));
    end

    // readout packets
    if (!valid) begin
      if (packet_first)
        own_error(cycle, "ro_first without ro_valid");
      if (packet_position != 0)
        own_error(cycle, $sformatf("packet ends after %0d of %0d words", packet_position, packet_length));
      packet_position = 0;
    end else if (packet_first) begin
      if (previous_valid)
        own_error(cycle, "no idle cycle before a packet");
      if (packet_position != 0)
        own_error(cycle, $sformatf("packet cut after %0d of %0d words", packet_position, packet_length));
      packets_seen++;
      packet_position = 1;
      packet_frame_word = 0;
      if (word[15:14] == 2'b10) begin
        packet_event = 1'b1;
        packet_missing = word[12];
        packet_length = 3 + 6 * int'(word[3:0]);
        if (word[10:4] != 0 || word[3:0] == 0)
          own_error(cycle, $sformatf("event header %04h", word));
      end else if (word[15:14] == 2'b11) begin
        packet_event = 1'b0;
        packet_length = 2;
        if (word[13:11] != 0)
          own_error(cycle, $sformatf("reply header %04h", word));
      end else begin
        own_error(cycle, $sformatf("packet header %04h", word));
        packet_event = 1'b0;
        packet_length = 1;
      end
      if (packet_position == packet_length)
        packet_position = 0;
    end else if (packet_position == 0) begin
      own_error(cycle, "ro_valid outside a packet");
    end else begin
      if (packet_event && packet_position == 1) begin
        if (word != next_event)
          own_error(cycle, $sformatf("event number %0d, expected %0d", word, next_event));
        next_event = word + 16'd1;
      end
      if (packet_event && packet_position == 2 && word[15:12] != 0)
        own_error(cycle, $sformatf("event crossing word %04h", word));
      if (packet_event && packet_position >= 3) begin
        packet_frame = {packet_frame[79:0], word};
        packet_frame_word++;
        if (packet_frame_word == 6) begin
          packet_frame_word = 0;
          if (packet_frame == 0) begin
            if (!packet_missing)
              own_error(cycle, "empty frame in a packet without the missing flag");
          end else begin
            check_frame(cycle, packet_frame, "packet frame");
          end
        end
      end
      packet_position++;
      if (packet_position == packet_length)
        packet_position = 0;
    end
    previous_valid = valid;
  endtask

  // one cycle's outputs against the model
  task automatic check_cycle(input int cycle);
    logic [50:0] seen;
    logic [50:0] want;
    seen = {ro_first, ro_valid, trg_first, ro_data, trg_data};
    want = exp_mem[cycle][50:0];
    if (cycle >= first_compared && seen != want) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("cycle %0d: mismatch: trg_first %b trg_data %08h ro_first %b ro_valid %b ro_data %04h, expected %b %08h %b %b %04h",
                 cycle, trg_first, trg_data, ro_first, ro_valid, ro_data,
                 want[48], want[31:0], want[50], want[49], want[47:32]);
    end
    if (own_source == "expected")
      own_checks(cycle, want[48], want[31:0], want[49], want[50], want[47:32]);
    else
      own_checks(cycle, trg_first, trg_data, ro_valid, ro_first, ro_data);
    cycles_done++;
  endtask

  // stimulus: core inputs change at the falling edge before each rising edge
  task automatic drive_core();
    for (int i = 0; i < core_cycles; i++) begin
      wait_until(2 * core_half * i);
      clk_core = 1'b0;
      {rst_core_n, smp_mark, smp_data} = core_mem[i][105:0];
      wait_until(2 * core_half * i + core_half);
      clk_core = 1'b1;
      wait_until(2 * core_half * (i + 1) - 2);
      check_cycle(i);
    end
  endtask

  task automatic drive_dl();
    for (int j = 0; j < dl_edges; j++) begin
      wait_until(dl_phase + 2 * dl_half * j - dl_half);
      clk_dl = 1'b0;
      {rst_dl_n, dl_data} = dl_mem[j][8:0];
      wait_until(dl_phase + 2 * dl_half * j);
      if (dl_phase + 2 * dl_half * j < 2 * core_half * core_cycles)
        clk_dl = 1'b1;
    end
  endtask

  initial begin
    clk_core = 1'b0;
    clk_dl = 1'b0;
    rst_core_n = 1'b0;
    rst_dl_n = 1'b0;
    smp_data = '0;
    smp_mark = 1'b0;
    dl_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    started = 0;
    cycles_done = 0;
    mismatches = 0;
    own_errors = 0;
    frames_seen = 0;
    packets_seen = 0;
    quiet_until = 40;
    last_first = -1;
    last_mark = -1;
    frame_position = 3;
    frame_bits = '0;
    have_crossing = 1'b0;
    last_crossing = '0;
    marks_since_reset = 0;
    for (int n = 0; n < 4096; n++)
      mark_cycle[n] = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    latency_count = 0;
    window_first = 0;
    window_last = 0;
    window_frames = 0;
    packet_position = 0;
    packet_length = 0;
    packet_event = 1'b0;
    packet_missing = 1'b0;
    packet_frame_word = 0;
    packet_frame = '0;
    next_event = '0;
    previous_valid = 1'b0;
    for (int n = 0; n < 16; n++)
      param_mem[n] = '0;
    test_name = "";
    own_source = "dut";
    period_ns = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    void'($value$plusargs("own=%s", own_source));
    $readmemh({"tests/cases/top/", test_name, ".param.hex"}, param_mem);
    core_half = longint'(param_mem[0]);
    dl_half = longint'(param_mem[1]);
    dl_phase = longint'(param_mem[2]);
    core_cycles = int'(param_mem[3]);
    dl_edges = int'(param_mem[4]);
    flags = int'(param_mem[5]);
    first_compared = int'(param_mem[6]);
    traffic_start = int'(param_mem[8]);
    traffic_end = int'(param_mem[9]);
    if (core_cycles <= 0 || core_cycles > MAX_CORE || dl_edges <= 0 || dl_edges > MAX_DL || core_half <= 0 || dl_half <= 0)
      fail_now($sformatf("case %s has no usable parameters", test_name));
    $readmemh({"tests/cases/top/", test_name, ".core.hex"}, core_mem, 0, core_cycles - 1);
    $readmemh({"tests/cases/top/", test_name, ".dl.hex"}, dl_mem, 0, dl_edges - 1);
    $readmemh({"tests/cases/top/", test_name, ".exp.hex"}, exp_mem, 0, core_cycles - 1);
    if (core_mem[0][105] || dl_mem[0][8])
      fail_now("a case must start with both resets asserted");

    // +period_ns comes last and names the core clock; the vectors carry their own half periods
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (2.0 * real'(core_half) / 1000.0 > 1.01 * period_ns || 2.0 * real'(core_half) / 1000.0 < 0.99 * period_ns)
        fail_now($sformatf("case %s runs clk_core at %.4f ns, not within 1%% of %.4f ns", test_name,
                           2.0 * real'(core_half) / 1000.0, period_ns));
    end
    if ((flags & FLAG_RANDOM_START) != 0 && !$test$plusargs("verilator+rand+reset+2"))
      fail_now("this case is meant to start from a random state: add +verilator+rand+reset+2");
    if ($test$plusargs("verilator+rand+reset+2") && start_probe == 64'd0)
      fail_now("+verilator+rand+reset+2 given, but the state did not start at random");

    $display("test %s: %0d core cycles at %.4f ns, %0d downlink edges at %.4f ns", test_name, core_cycles,
             2.0 * real'(core_half) / 1000.0, dl_edges, 2.0 * real'(dl_half) / 1000.0);

    started = GO;
    drive_core();

    if (cycles_done != core_cycles)
      own_error(cycles_done, $sformatf("only %0d of %0d cycles checked", cycles_done, core_cycles));
    if ((flags & FLAG_WORKLOAD) != 0) begin
      if (window_frames < 2 || latency_count == 0)
        own_error(core_cycles, "the workload gave no frames to measure");
      else begin
        $display("FIGURE cycles_per_frame %.4f", real'(window_last - window_first) / real'(window_frames - 1));
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE workload_start_ns %.1f", real'(traffic_start) * 2.0 * real'(core_half) / 1000.0);
        $display("FIGURE workload_end_ns %.1f", real'(traffic_end) * 2.0 * real'(core_half) / 1000.0);
        $display("latency from %0d frames: %0d to %0d cycles", latency_count, latency_min, latency_max);
      end
    end
    $display("test %s: %0d cycles, %0d frames, %0d packets, %0d mismatches, %0d failed checks", test_name,
             cycles_done, frames_seen, packets_seen, mismatches, own_errors);
    if (mismatches == 0 && own_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d failed checks", mismatches, own_errors);
    $finish;
  end

  initial begin
    wait (started == GO);
    drive_dl();
  end

  // watchdog on simulated time
  initial begin
    wait (started == GO);
    wait_until(2 * core_half * core_cycles + 1000000);
    fail_now("watchdog: the run did not end in time");
  end

endmodule

`default_nettype wire
