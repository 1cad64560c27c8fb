// Frame path testbench: replays model vectors and compares every output every cycle
`timescale 1ns/1ps

module tb_frame_path;

    reg          clk_core = 1'b0;
    reg          rst_n = 1'b0;
    reg  [103:0] smp_data = 104'd0;
    reg          smp_mark = 1'b0;
    reg  [7:0]   cand_found = 8'd0;
    reg  [79:0]  cand_energy = 80'd0;
    reg          cmd_fast_valid = 1'b0;
    reg          cmd_fast_reset = 1'b0;
    reg  [3:0]   cmd_delay = 4'd0;
    reg  [8:0]   trig_latency = 9'd0;
    reg  [2:0]   win_before = 3'd0;
    reg  [2:0]   win_after = 3'd0;
    reg  [1:0]   cmd_offset = 2'd0;
    reg          reply_valid = 1'b0;
    reg  [10:0]  reply_addr = 11'd0;
    reg  [15:0]  reply_data = 16'd0;
    wire [103:0] part_smp;
    wire [1:0]   part_phase;
    wire [31:0]  trg_data;
    wire         trg_first;
    wire [15:0]  ro_data;
    wire         ro_valid;
    wire         ro_first;
    wire         reply_busy;
    wire         locked;
    wire [1:0]   last_phase;
    wire [11:0]  crossing;
    wire [15:0]  events;
    wire         evt_dropped;
    wire         evt_marked;
    wire         evt_mark_error;
    wire         evt_collision;

    tpg_frame_path dut (
        .clk_core(clk_core),
        .rst_n(rst_n),
        .rst_input_n(rst_n),
        .scan_en(1'b0),
        .smp_data(smp_data),
        .smp_mark(smp_mark),
        .part_smp(part_smp),
        .part_phase(part_phase),
        .cand_found(cand_found),
        .cand_energy(cand_energy),
        .trg_data(trg_data),
        .trg_first(trg_first),
        .ro_data(ro_data),
        .ro_valid(ro_valid),
        .ro_first(ro_first),
        .cmd_fast_valid(cmd_fast_valid),
        .cmd_fast_reset(cmd_fast_reset),
        .cmd_delay(cmd_delay),
        .trig_latency(trig_latency),
        .win_before(win_before),
        .win_after(win_after),
        .cmd_offset(cmd_offset),
        .reply_valid(reply_valid),
        .reply_addr(reply_addr),
        .reply_data(reply_data),
        .reply_busy(reply_busy),
        .locked(locked),
        .last_phase(last_phase),
        .crossing(crossing),
        .events(events),
        .evt_dropped(evt_dropped),
        .evt_marked(evt_marked),
        .evt_mark_error(evt_mark_error),
        .evt_collision(evt_collision)
    );

    localparam MAX_CYCLES = 200000;

    reg [255:0] stimulus [0:MAX_CYCLES-1];
    reg [255:0] expected [0:MAX_CYCLES-1];
    reg [255:0] observed;
    string      case_dir;
    integer     cycles;
    integer     errors;
    integer     i;

    always #4.15835 clk_core = ~clk_core;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "build/frame_path_unit";
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 0;
        if (cycles <= 0 || cycles > MAX_CYCLES)
            $fatal(1, "bad +cycles=%0d", cycles);
        $readmemh({case_dir, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({case_dir, "/expected.hex"}, expected, 0, cycles - 1);
        errors = 0;

        for (i = 0; i < cycles; i = i + 1) begin
            // drive on the falling edge before edge i
            {reply_data, reply_addr, reply_valid, cmd_offset, win_after, win_before, trig_latency,
             cmd_delay, cmd_fast_reset, cmd_fast_valid, cand_energy, cand_found, rst_n, smp_mark,
             smp_data} = stimulus[i][244:0];
            @(posedge clk_core);
            #1;
            observed = {63'd0, evt_collision, evt_mark_error, evt_marked, evt_dropped, events, crossing,
                        last_phase, locked, reply_busy, ro_first, ro_valid, ro_data, trg_first,
                        trg_data, part_phase, part_smp};
            if (observed !== expected[i]) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("MISMATCH cycle %0d: expected %h observed %h", i, expected[i], observed);
            end
            @(negedge clk_core);
        end

        if (errors == 0)
            $display("FRAME PATH PASS %0d cycles", cycles);
        else
            $display("FRAME PATH FAIL %0d mismatching cycles of %0d", errors, cycles);
        $finish;
    end

endmodule
