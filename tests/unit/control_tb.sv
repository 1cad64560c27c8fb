// Control units against the model: resets, downlink decoder, command FIFO, register map
`timescale 1fs/1fs

module control_tb;

localparam CORE_BITS = 108;
localparam OUT_BITS = 192;
localparam MAX_CORE = 1 << 16;
localparam MAX_DL = 1 << 15;

reg [63:0]          params [0:4];
reg [CORE_BITS-1:0] core_vectors [0:MAX_CORE-1];
reg [11:0]          dl_vectors [0:MAX_DL-1];
reg [OUT_BITS-1:0]  expected [0:MAX_CORE-1];
reg [1023:0]        case_dir;

reg        clk_core = 1'b0;
reg        clk_dl = 1'b0;
reg        rst_core_n;
reg        rst_dl_n;
reg [7:0]  dl_data = 8'd0;
reg [CORE_BITS-1:0] core_in = {CORE_BITS{1'b0}};
wire       scan_en = 1'b0;
wire       test_mode = 1'b0;

// the control part of laholm_tpg
wire both_n = rst_core_n | rst_dl_n;
wire core_run;
wire core_rst_n;
wire core_fifo_rst_n;
wire dl_run;
wire dl_rst_n;
wire dl_fifo_rst_n;

reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .both_n     (both_n),
    .test_mode  (test_mode),
    .run        (core_run),
    .fifo_rst_n (core_fifo_rst_n)
);

reset_stage u_reset_core_stage (
    .clk        (clk_core),
    .run        (core_run),
    .clear_n    (core_fifo_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_core_n),
    .rst_n      (core_rst_n)
);

reset_sync u_reset_dl (
    .clk        (clk_dl),
    .rst_n      (rst_dl_n),
    .both_n     (both_n),
    .test_mode  (test_mode),
    .run        (dl_run),
    .fifo_rst_n (dl_fifo_rst_n)
);

reset_stage u_reset_dl_stage (
    .clk        (clk_dl),
    .run        (dl_run),
    .clear_n    (dl_fifo_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_dl_n),
    .rst_n      (dl_rst_n)
);

wire        dl_cmd_valid;
wire [28:0] dl_cmd_data;
wire        cmd_valid;
wire [28:0] cmd_data;

dl_decoder u_decoder (
    .clk_dl    (clk_dl),
    .rst_n     (dl_rst_n),
    .dl_data   (dl_data),
    .cmd_valid (dl_cmd_valid),
    .cmd_data  (dl_cmd_data)
);

cmd_fifo u_fifo (
    .scan_en   (scan_en),
    .clk_dl    (clk_dl),
    .wr_rst_n  (dl_fifo_rst_n),
    .wr_run    (dl_run),
    .wr_valid  (dl_cmd_valid),
    .wr_data   (dl_cmd_data),
    .clk_core  (clk_core),
    .rd_rst_n  (core_fifo_rst_n),
    .rd_run    (core_run),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data)
);

wire [8:0]  trig_latency;
wire [2:0]  win_before;
wire [2:0]  win_after;
wire [1:0]  cmd_offset;
wire        reply_valid;
wire [10:0] reply_addr;
wire [15:0] reply_data;
wire [31:0] part_addr;
wire [63:0] part_wdata;
wire [3:0]  part_write;
wire [3:0]  part_read;

reg_map u_regs (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cmd_valid & cmd_data[28]),
    .cfg_write      (cmd_data[27]),
    .cfg_addr       (cmd_data[26:16]),
    .cfg_data       (cmd_data[15:0]),
    .reply_busy     (core_in[103]),
    .locked         (core_in[102]),
    .last_phase     (core_in[101:100]),
    .crossing       (core_in[99:88]),
    .events         (core_in[87:72]),
    .evt_dropped    (core_in[68]),
    .evt_marked     (core_in[69]),
    .evt_mark_error (core_in[70]),
    .evt_collision  (core_in[71]),
    .frame_sent     (1'b0),
    .frame_hits     (24'd0),
    .trig_latency   (trig_latency),
    .win_before     (win_before),
    .win_after      (win_after),
    .cmd_offset     (cmd_offset),
    .reply_valid    (reply_valid),
    .reply_addr     (reply_addr),
    .reply_data     (reply_data),
    .part_addr      (part_addr),
    .part_wdata     (part_wdata),
    .part_write     (part_write),
    .part_read      (part_read),
    .part_rdata     (core_in[63:0]),
    .part_rvalid    (core_in[67:64])
);

wire [OUT_BITS-1:0] observed = {
    dl_rst_n, dl_run, core_rst_n, core_run,
    u_fifo.write_gray, u_fifo.read_gray, u_fifo.ready,
    part_read, part_write, part_wdata, part_addr,
    reply_data, reply_addr, reply_valid,
    cmd_offset, win_after, win_before, trig_latency,
    cmd_valid, cmd_data
};

// stimulus
reg [63:0] core_half;
reg [63:0] dl_half;
reg [63:0] dl_phase;
integer    core_count;
integer    dl_count;
integer    errors = 0;
integer    i;
integer    j;

task check(input integer cycle);
    if (observed !== expected[cycle]) begin
        errors = errors + 1;
        if (errors <= 10)
            $display("cycle %0d: got %h expected %h", cycle, observed, expected[cycle]);
    end
endtask

initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
        $display("no +case=DIR given");
        $fatal(1);
    end
    // both resets fall from unknown at time 0
    rst_core_n = 1'b0;
    rst_dl_n = 1'b0;
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/core.hex"}, core_vectors);
    $readmemh({case_dir, "/dl.hex"}, dl_vectors);
    $readmemh({case_dir, "/expected.hex"}, expected);
    core_half = params[0];
    dl_half = params[1];
    dl_phase = params[2];
    core_count = params[3][31:0];
    dl_count = params[4][31:0];
    if (core_count < 1 || core_count > MAX_CORE || dl_count > MAX_DL || dl_phase <= dl_half) begin
        $display("case out of range");
        $fatal(1);
    end
    fork
        run_core();
        run_dl();
    join_any
    if (errors == 0)
        $display("CONTROL PASS %0d cycles", core_count);
    else begin
        $display("CONTROL FAIL %0d mismatches", errors);
        $fatal(1);
    end
    $finish;
end

// clk_core side
task run_core();
    for (i = 0; i < core_count; i = i + 1) begin
        if (i > 0)
            check(i - 1);
        core_in = core_vectors[i];
        rst_core_n = core_in[104];
        #(core_half);
        clk_core = 1'b1;
        #(core_half);
        clk_core = 1'b0;
    end
    check(core_count - 1);
endtask

// clk_dl side, inputs held after the last entry
task run_dl();
    #(dl_phase - dl_half);
    for (j = 0; 1; j = j + 1) begin
        if (j < dl_count) begin
            dl_data = dl_vectors[j][7:0];
            rst_dl_n = dl_vectors[j][8];
        end
        #(dl_half);
        clk_dl = 1'b1;
        #(dl_half);
        clk_dl = 1'b0;
    end
endtask

endmodule
