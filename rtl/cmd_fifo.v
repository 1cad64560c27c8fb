// Command FIFO from clk_dl to clk_core, eight entries.
//
// Both pointers are a binary count with a registered Gray copy, and only the
// FIFO resets (both domains in reset) clear them. The write side pushes while
// the core's ready flag and its own run flag are high. The core sees the
// write pointer through a synchronizer and three more stages, so that a
// command pushed between core edges k-1 and k is in cmd_data in the cycle
// that starts with edge k+5. After a core reset the read side discards one
// entry per cycle until it has caught up with a closed write side, then
// raises ready.
module cmd_fifo (
    input             scan_en,
    // clk_dl side
    input             clk_dl,
    input             wr_rst_n,
    input             wr_run,
    input             wr_valid,
    input      [28:0] wr_data,
    // clk_core side
    input             clk_core,
    input             rd_rst_n,
    input             rd_run,
    output reg        cmd_valid,
    output reg [28:0] cmd_data
);

reg  [3:0]  write_count;
reg  [3:0]  write_gray;
reg         active;
wire [231:0] memory;
wire [3:0]  read_gray_sync;
wire        ready_sync;

reg  [3:0]  read_count;
reg  [3:0]  read_gray;
reg         ready;
reg  [3:0]  write_gray_delay1;
reg  [3:0]  write_gray_delay2;
reg  [3:0]  write_gray_delay3;
wire [3:0]  write_gray_sync;
wire        active_sync;

// write side
sync2 #(.WIDTH(4)) u_read_gray_sync (
    .clk   (clk_dl),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
);

sync2 u_ready_sync (
    .clk   (clk_dl),
    .rst_n (wr_rst_n),
    .d     (ready),
    .q     (ready_sync)
);

wire       write_open = ready_sync & wr_run;
wire       full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
wire       push = wr_valid & write_open & ~full;
wire [3:0] write_next = write_count + 4'd1;

always @(posedge clk_dl or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
        write_count <= 4'd0;
        write_gray <= 4'd0;
        active <= 1'b0;
    end else begin
        if (push) begin
            write_count <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
        active <= write_open;
    end
end

// one gated clock per entry
genvar entry;
generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
        wire entry_clk;

        clock_gate u_entry_gate (
            .clk         (clk_dl),
            .enable      (push & (write_count[2:0] == entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        reg  [28:0] word;

        always @(posedge entry_clk) begin
            word <= wr_data;
        end

        assign memory[29*entry+28:29*entry] = word;
    end
endgenerate

// read side
sync2 #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
);

sync2 u_active_sync (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (active),
    .q     (active_sync)
);

// Discarding waits for active low, which falls one clk_dl edge after the last
// possible push, so the synchronized write pointer is then final.
wire       pending = read_gray != write_gray_delay3;
wire       closed = ~active_sync;
wire       settled = write_gray_delay3 == write_gray_sync;
wire       pop = rd_run & pending & (ready | closed);
wire       deliver = rd_run & ready & pending;
wire       ready_next = rd_run & (ready | (closed & ~pending & settled));
wire [3:0] read_next = read_count + 4'd1;

always @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
        read_count <= 4'd0;
        read_gray <= 4'd0;
        ready <= 1'b0;
        write_gray_delay1 <= 4'd0;
        write_gray_delay2 <= 4'd0;
        write_gray_delay3 <= 4'd0;
        cmd_valid <= 1'b0;
        cmd_data <= 29'd0;
    end else begin
        if (pop) begin
            read_count <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
            cmd_data <= memory[29*read_count[2:0] +: 29];
        end
        ready <= ready_next;
        write_gray_delay1 <= write_gray_sync;
        write_gray_delay2 <= write_gray_delay1;
        write_gray_delay3 <= write_gray_delay2;
        cmd_valid <= deliver;
    end
end

endmodule
