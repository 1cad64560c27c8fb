// Laholm-TPG top level
module laholm_tpg (
    input          clk_core,
    input          clk_dl,
    input          rst_core_n,
    input          rst_dl_n,
    input  [103:0] smp_data,
    input          smp_mark,
    output [31:0]  trg_data,
    output         trg_first,
    output [15:0]  ro_data,
    output         ro_valid,
    output         ro_first,
    input  [7:0]   dl_data,
    input          scan_en,
    input          test_mode,
    input  [38:0]  scan_in,
    output [38:0]  scan_out
);

// resets
// Each domain's generator gives the synchronized run flag and the clear, and
// every region registers run in a reset_stage of its own, placed among its
// flops. The partitions hold theirs.
wire both_n = rst_core_n | rst_dl_n;
wire core_run;
wire core_fifo_rst_n;
wire dl_run;
wire dl_fifo_rst_n;
wire input_rst_n;
wire frame_rst_n;
wire regs_rst_n;
wire dl_rst_n;

reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .both_n     (both_n),
    .test_mode  (test_mode),
    .run        (core_run),
    .fifo_rst_n (core_fifo_rst_n)
);

reset_sync u_reset_dl (
    .clk        (clk_dl),
    .rst_n      (rst_dl_n),
    .both_n     (both_n),
    .test_mode  (test_mode),
    .run        (dl_run),
    .fifo_rst_n (dl_fifo_rst_n)
);

reset_stage u_reset_input (
    .clk        (clk_core),
    .run        (core_run),
    .clear_n    (core_fifo_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_core_n),
    .rst_n      (input_rst_n)
);

reset_stage u_reset_frame (
    .clk        (clk_core),
    .run        (core_run),
    .clear_n    (core_fifo_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_core_n),
    .rst_n      (frame_rst_n)
);

reset_stage u_reset_regs (
    .clk        (clk_core),
    .run        (core_run),
    .clear_n    (core_fifo_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_core_n),
    .rst_n      (regs_rst_n)
);

reset_stage u_reset_decoder (
    .clk        (clk_dl),
    .run        (dl_run),
    .clear_n    (dl_fifo_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_dl_n),
    .rst_n      (dl_rst_n)
);

// downlink and command FIFO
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

wire cmd_fast_valid = cmd_valid & ~cmd_data[28];
wire cfg_valid = cmd_valid & cmd_data[28];

// register map
wire        reply_busy;
wire        locked;
wire [1:0]  last_phase;
wire [11:0] crossing;
wire [15:0] events;
wire        evt_dropped;
wire        evt_marked;
wire        evt_mark_error;
wire        evt_collision;
wire        frame_sent;
wire [23:0] frame_hits;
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
wire [63:0] part_rdata;
wire [3:0]  part_rvalid;

reg_map u_regs (
    .clk_core       (clk_core),
    .rst_n          (regs_rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cmd_data[27]),
    .cfg_addr       (cmd_data[26:16]),
    .cfg_data       (cmd_data[15:0]),
    .reply_busy     (reply_busy),
    .locked         (locked),
    .last_phase     (last_phase),
    .crossing       (crossing),
    .events         (events),
    .evt_dropped    (evt_dropped),
    .evt_marked     (evt_marked),
    .evt_mark_error (evt_mark_error),
    .evt_collision  (evt_collision),
    .frame_sent     (frame_sent),
    .frame_hits     (frame_hits),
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
    .part_rdata     (part_rdata),
    .part_rvalid    (part_rvalid)
);

// frame path
wire [31:0]  frame_trg_data;
wire         frame_trg_first;
wire [15:0]  frame_ro_data;
wire         frame_ro_valid;
wire         frame_ro_first;
wire [103:0] part_smp;
wire [1:0]   part_phase;
wire [7:0]   cand_found;
wire [79:0]  cand_energy;

tpg_frame_path u_frame_path (
    .clk_core       (clk_core),
    .rst_n          (frame_rst_n),
    .rst_input_n    (input_rst_n),
    .scan_en        (scan_en),
    .smp_data       (smp_data),
    .smp_mark       (smp_mark),
    .part_smp       (part_smp),
    .part_phase     (part_phase),
    .cand_found     (cand_found),
    .cand_energy    (cand_energy),
    .trg_data       (frame_trg_data),
    .trg_first      (frame_trg_first),
    .ro_data        (frame_ro_data),
    .ro_valid       (frame_ro_valid),
    .ro_first       (frame_ro_first),
    .cmd_fast_valid (cmd_fast_valid),
    .cmd_fast_reset (cmd_data[27]),
    .cmd_delay      (cmd_data[3:0]),
    .trig_latency   (trig_latency),
    .win_before     (win_before),
    .win_after      (win_after),
    .cmd_offset     (cmd_offset),
    .reply_valid    (reply_valid),
    .reply_addr     (reply_addr),
    .reply_data     (reply_data),
    .reply_busy     (reply_busy),
    .locked         (locked),
    .last_phase     (last_phase),
    .crossing       (crossing),
    .events         (events),
    .evt_dropped    (evt_dropped),
    .evt_marked     (evt_marked),
    .evt_mark_error (evt_mark_error),
    .evt_collision  (evt_collision),
    .frame_sent     (frame_sent),
    .frame_hits     (frame_hits)
);

// partitions
tpg_partition u_part0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (core_run),
    .rst_core_clr_n  (core_fifo_rst_n),
    .smp_data        (part_smp[25:0]),
    .smp_phase       (part_phase),
    .cand_found      (cand_found[1:0]),
    .cand_energy     (cand_energy[19:0]),
    .cfg_addr        (part_addr[7:0]),
    .cfg_wdata       (part_wdata[15:0]),
    .cfg_write       (part_write[0]),
    .cfg_read        (part_read[0]),
    .cfg_rdata       (part_rdata[15:0]),
    .cfg_rvalid      (part_rvalid[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
);

tpg_partition u_part1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (core_run),
    .rst_core_clr_n  (core_fifo_rst_n),
    .smp_data        (part_smp[51:26]),
    .smp_phase       (part_phase),
    .cand_found      (cand_found[3:2]),
    .cand_energy     (cand_energy[39:20]),
    .cfg_addr        (part_addr[15:8]),
    .cfg_wdata       (part_wdata[31:16]),
    .cfg_write       (part_write[1]),
    .cfg_read        (part_read[1]),
    .cfg_rdata       (part_rdata[31:16]),
    .cfg_rvalid      (part_rvalid[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
);

tpg_partition u_part2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (core_run),
    .rst_core_clr_n  (core_fifo_rst_n),
    .smp_data        (part_smp[77:52]),
    .smp_phase       (part_phase),
    .cand_found      (cand_found[5:4]),
    .cand_energy     (cand_energy[59:40]),
    .cfg_addr        (part_addr[23:16]),
    .cfg_wdata       (part_wdata[47:32]),
    .cfg_write       (part_write[2]),
    .cfg_read        (part_read[2]),
    .cfg_rdata       (part_rdata[47:32]),
    .cfg_rvalid      (part_rvalid[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
);

tpg_partition u_part3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (core_run),
    .rst_core_clr_n  (core_fifo_rst_n),
    .smp_data        (part_smp[103:78]),
    .smp_phase       (part_phase),
    .cand_found      (cand_found[7:6]),
    .cand_energy     (cand_energy[79:60]),
    .cfg_addr        (part_addr[31:24]),
    .cfg_wdata       (part_wdata[63:48]),
    .cfg_write       (part_write[3]),
    .cfg_read        (part_read[3]),
    .cfg_rdata       (part_rdata[63:48]),
    .cfg_rvalid      (part_rvalid[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
);

// Output blanking. The core logic sees a lone core reset only after its
// synchronizer, so the outputs are masked from the port at once, as a reset
// synchronizer asserts. The mask touches no register that feeds the FIFO.
wire output_run;
wire output_enable = test_mode ? rst_core_n : output_run;

sync2 u_output_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (output_run)
);

assign trg_data = frame_trg_data & {32{output_enable}};
assign trg_first = frame_trg_first & output_enable;
assign ro_data = frame_ro_data & {16{output_enable}};
assign ro_valid = frame_ro_valid & output_enable;
assign ro_first = frame_ro_first & output_enable;

// top chains are stitched after placement
assign scan_out[38:32] = 7'd0;

endmodule
