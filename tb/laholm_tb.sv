// Top-level testbench of laholm_tpg: replays tests/cases vectors and checks every output cycle
`default_nettype none

module laholm_tb;

  // the hit counter's saturation case needs 65,535 hit frames, one every other crossing
  localparam int MAX_CORE = 1 << 19;
  localparam int MAX_DL = 1 << 18;
  localparam int MAX_CASES = 8;
  localparam int HIT_ROWS = 512;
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

  // Each row names one HIT_SELECT or HIT_COUNT reply, in the order of the
  // replies: {address, channel or value, count from cycle, read arrival cycle}.
  logic [79:0]  hit_mem [0:HIT_ROWS-1];

  string   test_list;
  string   test_name;
  string   case_dir;
  string   own_source;
  string   case_names [0:MAX_CASES-1];
  int      case_count;
  longint  base_ps;
  longint  deadline_ps;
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
  int      failed_cases;

  // the simulator ends the time step after $finish, so the caller is held here
  task automatic fail_now(input string text);
    $display("BENCH FAIL %s", text);
    $finish;
    forever
      #1000;
  endtask

  task automatic wait_until(input longint ps);
    real target;
    target = real'(base_ps + ps) / 1000.0;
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
  logic [10:0] reply_address;

  // hit counter
  int          hit_rows;
  int          hit_next;
  int          hit_seen [0:HIT_ROWS-1];
  logic        hit_unknown [0:HIT_ROWS-1];
  int          hit_frame;
  logic [31:0] hit_word0;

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

  // hit counter: frames of the selected channel seen on trg_data against HIT_COUNT replies
  task automatic count_hit_frame(input int frame, input logic [31:0] word0, input logic [31:0] word1,
                                 input logic word1_seen);
    logic [23:0] hits;
    hits = {word0[19:0], word1[31:28]};
    for (int n = hit_next; n < hit_rows; n++) begin
      int channel;
      channel = int'(hit_mem[n][71:64]);
      if (hit_mem[n][79:72] != 8'h0F || channel > 23)
        continue;
      if (frame < int'(hit_mem[n][63:32]) || frame > int'(hit_mem[n][31:0]) + 1)
        continue;
      if (channel < 4 && !word1_seen)
        hit_unknown[n] = 1'b1;
      else if (hits[channel])
        hit_seen[n]++;
    end
  endtask

  task automatic check_hit_reply(input int cycle, input logic [10:0] address, input logic [15:0] data);
    int          arrival;
    logic [15:0] want;
    if (hit_next >= hit_rows) begin
      own_error(cycle, $sformatf("reply %04h from %03h, beyond the %0d hit counter rows", data, address, hit_rows));
      return;
    end
    arrival = int'(hit_mem[hit_next][31:0]);
    if (address != {3'd0, hit_mem[hit_next][79:72]}) begin
      own_error(cycle, $sformatf("reply from %03h, where hit counter row %0d reads %03h arriving in cycle %0d",
                                 address, hit_next, hit_mem[hit_next][79:72], arrival));
    end else if (address == 11'h00E) begin
      want = {8'd0, hit_mem[hit_next][71:64]};
      if (data != want)
        own_error(cycle, $sformatf("HIT_SELECT read arriving in cycle %0d returns %04h, expected %04h", arrival, data, want));
    end else if (hit_unknown[hit_next]) begin
      own_error(cycle, $sformatf("HIT_COUNT read arriving in cycle %0d: a frame cut after word 0 hides the hit bit",
                                 arrival));
    end else begin
      want = hit_seen[hit_next] > 65535 ? 16'hFFFF : 16'(hit_seen[hit_next]);
      if (data != want)
        own_error(cycle, $sformatf("HIT_COUNT read arriving in cycle %0d returns %04h, but %0d frames of channel %0d were sent in cycles %0d to %0d",
                                   arrival, data, hit_seen[hit_next], hit_mem[hit_next][71:64],
                                   hit_mem[hit_next][63:32], arrival + 1));
    end
    hit_next++;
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
      hit_frame = -1;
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
      if (hit_frame >= 0)
        count_hit_frame(hit_frame, hit_word0, 32'd0, 1'b0);
      hit_frame = cycle;
      hit_word0 = data;
    end else if (frame_position == 0) begin
      frame_position = 1;
      frame_bits[63:32] = data;
      if (hit_frame >= 0)
        count_hit_frame(hit_frame, hit_word0, data, 1'b1);
      hit_frame = -1;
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
        reply_address = word[10:0];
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
      if (!packet_event && packet_position == 1 && hit_rows > 0 && (reply_address == 11'h00E || reply_address == 11'h00F))
        check_hit_reply(cycle, reply_address, word);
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

  // own check state and counts of one case
  task automatic start_case();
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
    reply_address = '0;
    hit_rows = 0;
    hit_next = 0;
    hit_frame = -1;
    hit_word0 = '0;
    for (int n = 0; n < HIT_ROWS; n++) begin
      hit_seen[n] = 0;
      hit_unknown[n] = 1'b0;
    end
    for (int n = 0; n < 16; n++)
      param_mem[n] = '0;
  endtask

  // one case: vectors from the case folder, both resets asserted at its time zero
  task automatic run_case(input int index);
    string prefix;
    test_name = case_names[index];
    prefix = {"tests/cases/", case_dir, "/", test_name};
    start_case();

    $readmemh({prefix, ".param.hex"}, param_mem);
    core_half = longint'(param_mem[0]);
    dl_half = longint'(param_mem[1]);
    dl_phase = longint'(param_mem[2]);
    core_cycles = int'(param_mem[3]);
    dl_edges = int'(param_mem[4]);
    flags = int'(param_mem[5]);
    first_compared = int'(param_mem[6]);
    traffic_start = int'(param_mem[8]);
    traffic_end = int'(param_mem[9]);
    hit_rows = int'(param_mem[10]);
    if (core_cycles <= 0 || core_cycles > MAX_CORE || dl_edges <= 0 || dl_edges > MAX_DL || core_half <= 0 || dl_half <= 0)
      fail_now($sformatf("case %s has no usable parameters", prefix));
    if (hit_rows < 0 || hit_rows > HIT_ROWS)
      fail_now($sformatf("case %s has %0d hit counter rows, at most %0d", prefix, hit_rows, HIT_ROWS));
    $readmemh({prefix, ".core.hex"}, core_mem, 0, core_cycles - 1);
    $readmemh({prefix, ".dl.hex"}, dl_mem, 0, dl_edges - 1);
    $readmemh({prefix, ".exp.hex"}, exp_mem, 0, core_cycles - 1);
    if (hit_rows > 0) begin
      for (int n = 0; n < hit_rows; n++)
        hit_mem[n] = '0;
      $readmemh({prefix, ".hit.hex"}, hit_mem, 0, hit_rows - 1);
      for (int n = 0; n < hit_rows; n++)
        if (hit_mem[n][79:72] != 8'h0E && hit_mem[n][79:72] != 8'h0F)
          fail_now($sformatf("case %s: hit counter row %0d reads no HIT_SELECT or HIT_COUNT", prefix, n));
    end
    if (core_mem[0][105] || dl_mem[0][8])
      fail_now("a case must start with both resets asserted");

    // +period_ns comes last and names the core clock; the vectors carry their own half periods
    if (period_ns > 0.0) begin
      if (2.0 * real'(core_half) / 1000.0 > 1.01 * period_ns || 2.0 * real'(core_half) / 1000.0 < 0.99 * period_ns)
        fail_now($sformatf("case %s runs clk_core at %.4f ns, not within 1%% of %.4f ns", test_name,
                           2.0 * real'(core_half) / 1000.0, period_ns));
    end
    if ((flags & FLAG_RANDOM_START) != 0 && (index > 0 || !$test$plusargs("verilator+rand+reset+2")))
      fail_now("this case is meant to start from a random state: run it first, with +verilator+rand+reset+2");

    $display("test %s: %0d core cycles at %.4f ns, %0d downlink edges at %.4f ns", prefix, core_cycles,
             2.0 * real'(core_half) / 1000.0, dl_edges, 2.0 * real'(dl_half) / 1000.0);

    // A later case starts 1 us after the last, from both resets and both clocks low.
    if (index > 0) begin
      rst_core_n = 1'b0;
      rst_dl_n = 1'b0;
      clk_core = 1'b0;
      clk_dl = 1'b0;
      base_ps = (longint'($realtime * 1000.0) / 1000 + 1000) * 1000;
    end
    deadline_ps = base_ps + 2 * core_half * core_cycles + 1000000;
    wait_until(0);
    started = GO;
    fork
      drive_core();
      drive_dl();
    join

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
    if (hit_next != hit_rows)
      own_error(core_cycles, $sformatf("%0d of %0d hit counter replies seen", hit_next, hit_rows));
    else if (hit_rows > 0)
      $display("test %s: %0d hit counter replies checked against the frames on trg_data", test_name, hit_rows);
    $display("test %s: %0d cycles, %0d frames, %0d packets, %0d mismatches, %0d failed checks", test_name,
             cycles_done, frames_seen, packets_seen, mismatches, own_errors);
    if (mismatches != 0 || own_errors != 0)
      failed_cases++;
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
    failed_cases = 0;
    base_ps = 0;
    deadline_ps = 0;
    test_list = "";
    case_dir = "top";
    own_source = "dut";
    period_ns = 0.0;

    // +test=NAME, or several names joined by commas, run one after another from tests/cases/FOLDER
    if (!$value$plusargs("test=%s", test_list))
      fail_now("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("own=%s", own_source));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_count = 0;
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list.getc(i) == ",") begin
          if (i == from || case_count == MAX_CASES)
            fail_now($sformatf("+test=%s: give one to %0d names, joined by commas", test_list, MAX_CASES));
          case_names[case_count] = test_list.substr(from, i - 1);
          case_count++;
          from = i + 1;
        end
      end
    end
    if ($test$plusargs("verilator+rand+reset+2") && start_probe == 64'd0)
      fail_now("+verilator+rand+reset+2 given, but the state did not start at random");

    for (int index = 0; index < case_count; index++)
      run_case(index);

    if (case_count > 1)
      $display("%0d cases, %0d failed", case_count, failed_cases);
    if (failed_cases == 0)
      $display("BENCH PASS");
    else if (case_count == 1)
      $display("BENCH FAIL %0d mismatches, %0d failed checks", mismatches, own_errors);
    else
      $display("BENCH FAIL %0d of %0d cases", failed_cases, case_count);
    $finish;
  end

  // watchdog on simulated time, against the end of the case that runs
  initial begin
    wait (started == GO);
    forever begin
      #1000;
      if ($realtime * 1000.0 > real'(deadline_ps))
        fail_now($sformatf("watchdog: test %s did not end in time", test_name));
    end
  end

endmodule

`default_nettype wire
