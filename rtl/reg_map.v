// Top register map, counters and partition register bus.
//
// A configuration command from the FIFO is staged for one cycle, in which the
// address is decoded and a latency or window write is checked against the
// latency bounds. Top registers change at the next edge, and partition
// accesses leave on the registered bus at the same edge. A read is refused at
// its arrival while the reply buffer is busy or another read is in flight.
module reg_map (
    input             clk_core,
    input             rst_n,
    input             scan_en,
    // arrival register
    input             cfg_valid,
    input             cfg_write,
    input      [10:0] cfg_addr,
    input      [15:0] cfg_data,
    // frame path status
    input             reply_busy,
    input             locked,
    input      [1:0]  last_phase,
    input      [11:0] crossing,
    input      [15:0] events,
    input             evt_dropped,
    input             evt_marked,
    input             evt_mark_error,
    input             evt_collision,
    input             frame_sent,
    input      [23:0] frame_hits,
    // register values
    output     [8:0]  trig_latency,
    output     [2:0]  win_before,
    output     [2:0]  win_after,
    output reg [1:0]  cmd_offset,
    // reply
    output            reply_valid,
    output reg [10:0] reply_addr,
    output     [15:0] reply_data,
    // partition bus
    output     [31:0] part_addr,
    output     [63:0] part_wdata,
    output     [3:0]  part_write,
    output     [3:0]  part_read,
    input      [63:0] part_rdata,
    input      [3:0]  part_rvalid
);

localparam [7:0] ADDR_ID = 8'h00;
localparam [7:0] ADDR_TRIG_LATENCY = 8'h01;
localparam [7:0] ADDR_WINDOW = 8'h02;
localparam [7:0] ADDR_CMD_OFFSET = 8'h03;
localparam [7:0] ADDR_STATUS = 8'h04;
localparam [7:0] ADDR_SCRATCH = 8'h05;
localparam [7:0] ADDR_EVENTS = 8'h06;
localparam [7:0] ADDR_DROPPED = 8'h07;
localparam [7:0] ADDR_MARKED = 8'h08;
localparam [7:0] ADDR_MARK_ERRORS = 8'h09;
localparam [7:0] ADDR_REFUSED = 8'h0A;
localparam [7:0] ADDR_COLLISIONS = 8'h0B;
localparam [7:0] ADDR_CLEAR = 8'h0C;
localparam [7:0] ADDR_CROSSING = 8'h0D;
localparam [7:0] ADDR_HIT_SELECT = 8'h0E;
localparam [7:0] ADDR_HIT_COUNT = 8'h0F;

reg         stage_write;
reg         stage_read;
reg         stage_refuse;
reg  [10:0] stage_address;
reg  [15:0] stage_data;
reg         read_pending;
reg  [15:0] scratch;
reg  [15:0] events_base;
reg  [15:0] events_count;
reg         mark_error_seen;
reg         write_refused;
reg         refuse_write_q;
reg         refuse_q;
reg         collision_seen;
reg         reply_top;
reg  [15:0] reply_top_data;
wire [3:0]  reply_part;
wire [63:0] reply_part_data;
wire [15:0] dropped;
wire [15:0] marked;
wire [15:0] mark_errors;
wire [15:0] refused;
wire [15:0] collisions;

// arrival
wire busy = reply_busy | read_pending;
wire accept_read = cfg_valid & ~cfg_write & ~busy;

always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
        stage_write <= 1'b0;
        stage_read <= 1'b0;
        stage_refuse <= 1'b0;
        stage_address <= 11'd0;
        stage_data <= 16'd0;
        read_pending <= 1'b0;
    end else begin
        stage_write <= cfg_valid & cfg_write;
        stage_read <= accept_read;
        stage_refuse <= cfg_valid & ~cfg_write & busy;
        stage_address <= cfg_addr;
        stage_data <= cfg_data;
        read_pending <= (read_pending & ~reply_valid) | accept_read;
    end
end

// stage decode
wire [2:0] block = stage_address[10:8];
wire [7:0] offset = stage_address[7:0];
wire       top_write = stage_write & (block == 3'd0);
wire       latency_write = top_write & (offset == ADDR_TRIG_LATENCY);
wire       window_write = top_write & (offset == ADDR_WINDOW);
wire       offset_write = top_write & (offset == ADDR_CMD_OFFSET);
wire       scratch_write = top_write & (offset == ADDR_SCRATCH);
wire       clear = top_write & (offset == ADDR_CLEAR);
wire       hit_select_write = top_write & (offset == ADDR_HIT_SELECT);

// latency bounds, WA + 8 <= L <= 459 - 18 WB - 17 WA
wire [15:0] check_latency = latency_write ? stage_data : {7'd0, trig_latency};
wire [2:0]  check_before = window_write ? stage_data[2:0] : win_before;
wire [2:0]  check_after = window_write ? stage_data[6:4] : win_after;
wire [8:0]  window_cost = {2'd0, check_before, 4'd0} + {5'd0, check_before, 1'b0}
                         + {2'd0, check_after, 4'd0} + {6'd0, check_after};
wire [8:0]  upper = 9'd459 - window_cost;
wire [4:0]  lower = {2'd0, check_after} + 5'd8;
wire        bounds_ok = (check_latency >= {11'd0, lower}) & (check_latency <= {7'd0, upper});
wire        refuse_write = ((latency_write | window_write) & ~bounds_ok) | (offset_write & (stage_data[1:0] == 2'b11));

// top registers
// The gated banks are clocked during reset too, so that a simulator that
// starts with the reset already low still clears them.
wire config_clk;

clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (top_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
);

// TRIG_LATENCY and WINDOW are stored XOR their reset values, so that every
// flop resets to 0 and no flop with asynchronous set is needed.
localparam [8:0] LATENCY_RESET = 9'd100;
localparam [5:0] WINDOW_RESET = 6'o22;

reg [8:0] latency_stored;
reg [5:0] window_stored;

always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
        latency_stored <= 9'd0;
        window_stored <= 6'd0;
        cmd_offset <= 2'd0;
        scratch <= 16'd0;
    end else if (~refuse_write) begin
        if (latency_write)
            latency_stored <= stage_data[8:0] ^ LATENCY_RESET;
        if (window_write)
            window_stored <= {stage_data[6:4], stage_data[2:0]} ^ WINDOW_RESET;
        if (offset_write)
            cmd_offset <= stage_data[1:0];
        if (scratch_write)
            scratch <= stage_data;
    end
end

assign trig_latency = latency_stored ^ LATENCY_RESET;
assign win_after = window_stored[5:3] ^ WINDOW_RESET[5:3];
assign win_before = window_stored[2:0] ^ WINDOW_RESET[2:0];

// counters and sticky bits
// Refusals are counted one cycle after the check, to keep the bounds check
// and the counter's increment in separate cycles.
always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
        refuse_write_q <= 1'b0;
        refuse_q <= 1'b0;
    end else begin
        refuse_write_q <= refuse_write;
        refuse_q <= refuse_write | stage_refuse;
    end
end

event_counter u_dropped (
    .clk   (clk_core),
    .rst_n (rst_n),
    .clear (clear),
    .pulse (evt_dropped),
    .count (dropped)
);

event_counter u_marked (
    .clk   (clk_core),
    .rst_n (rst_n),
    .clear (clear),
    .pulse (evt_marked),
    .count (marked)
);

event_counter u_mark_errors (
    .clk   (clk_core),
    .rst_n (rst_n),
    .clear (clear),
    .pulse (evt_mark_error),
    .count (mark_errors)
);

event_counter u_refused (
    .clk   (clk_core),
    .rst_n (rst_n),
    .clear (clear),
    .pulse (refuse_q),
    .count (refused)
);

event_counter u_collisions (
    .clk   (clk_core),
    .rst_n (rst_n),
    .clear (clear),
    .pulse (evt_collision),
    .count (collisions)
);

// EVENTS is registered, so that its subtraction has a cycle of its own
always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
        events_count <= 16'd0;
    else
        events_count <= events - events_base;
end

always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
        events_base <= 16'd0;
        mark_error_seen <= 1'b0;
        write_refused <= 1'b0;
        collision_seen <= 1'b0;
    end else if (clear) begin
        events_base <= events;
        mark_error_seen <= evt_mark_error;
        write_refused <= refuse_write_q;
        collision_seen <= evt_collision;
    end else begin
        mark_error_seen <= mark_error_seen | evt_mark_error;
        write_refused <= write_refused | refuse_write_q;
        collision_seen <= collision_seen | evt_collision;
    end
end

// hit counter of one channel
// A frame is counted in the cycle before its word 0 is on trg_data. A
// HIT_SELECT write drops the frame of its own cycle, which the old channel
// selected, while CLEAR keeps it as the other counters do.
reg  [4:0]  hit_select;
reg  [15:0] hit_count;
wire [31:0] hit_lines = {8'd0, frame_hits};
wire        hit = frame_sent & hit_lines[hit_select];

always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
        hit_select <= 5'd0;
        hit_count <= 16'd0;
    end else if (hit_select_write) begin
        hit_select <= stage_data[4:0];
        hit_count <= 16'd0;
    end else if (clear) begin
        hit_count <= {15'd0, hit};
    end else if (hit & ~&hit_count) begin
        hit_count <= hit_count + 16'd1;
    end
end

// top read
wire [15:0] status = {10'd0, collision_seen, write_refused, mark_error_seen, locked, last_phase};
reg  [15:0] top_value;

always @* begin
    case (offset)
        ADDR_ID: top_value = 16'h7470;
        ADDR_TRIG_LATENCY: top_value = {7'd0, trig_latency};
        ADDR_WINDOW: top_value = {9'd0, win_after, 1'b0, win_before};
        ADDR_CMD_OFFSET: top_value = {14'd0, cmd_offset};
        ADDR_STATUS: top_value = status;
        ADDR_SCRATCH: top_value = scratch;
        ADDR_EVENTS: top_value = events_count;
        ADDR_DROPPED: top_value = dropped;
        ADDR_MARKED: top_value = marked;
        ADDR_MARK_ERRORS: top_value = mark_errors;
        ADDR_REFUSED: top_value = refused;
        ADDR_COLLISIONS: top_value = collisions;
        ADDR_CROSSING: top_value = {4'd0, crossing};
        ADDR_HIT_SELECT: top_value = {11'd0, hit_select};
        ADDR_HIT_COUNT: top_value = hit_count;
        default: top_value = 16'd0;
    endcase
end

// blocks 5 to 7 are unmapped and read as 0
wire top_read = stage_read & ((block == 3'd0) | (block > 3'd4));

always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
        reply_top <= 1'b0;
        reply_top_data <= 16'd0;
        reply_addr <= 11'd0;
    end else begin
        reply_top <= top_read;
        if (top_read)
            reply_top_data <= (block == 3'd0) ? top_value : 16'd0;
        if (stage_read)
            reply_addr <= stage_address;
    end
end

// partition bus, registered at the top boundary
genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
        wire       selected = block == p + 1;
        wire       bus_clk;
        wire       reply_clk;
        reg        write_q;
        reg        read_q;
        reg [7:0]  addr_q;
        reg [15:0] wdata_q;
        reg        reply_q;
        reg [15:0] rdata_q;

        clock_gate u_bus_gate (
            .clk         (clk_core),
            .enable      (((stage_write | stage_read) & selected) | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (bus_clk)
        );

        clock_gate u_reply_gate (
            .clk         (clk_core),
            .enable      (part_rvalid[p] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (reply_clk)
        );

        always @(posedge clk_core or negedge rst_n) begin
            if (!rst_n) begin
                write_q <= 1'b0;
                read_q <= 1'b0;
                reply_q <= 1'b0;
            end else begin
                write_q <= stage_write & selected;
                read_q <= stage_read & selected;
                reply_q <= part_rvalid[p];
            end
        end

        always @(posedge bus_clk or negedge rst_n) begin
            if (!rst_n) begin
                addr_q <= 8'd0;
                wdata_q <= 16'd0;
            end else begin
                addr_q <= offset;
                wdata_q <= stage_data;
            end
        end

        always @(posedge reply_clk or negedge rst_n) begin
            if (!rst_n)
                rdata_q <= 16'd0;
            else
                rdata_q <= part_rdata[16*p+15:16*p];
        end

        assign part_write[p] = write_q;
        assign part_read[p] = read_q;
        assign part_addr[8*p+7:8*p] = addr_q;
        assign part_wdata[16*p+15:16*p] = wdata_q;
        assign reply_part[p] = reply_q;
        assign reply_part_data[16*p+15:16*p] = rdata_q & {16{reply_q}};
    end
endgenerate

// reply to the frame path
wire [15:0] part_reply_data = reply_part_data[15:0] | reply_part_data[31:16] | reply_part_data[47:32] | reply_part_data[63:48];

assign reply_valid = reply_top | (|reply_part);
assign reply_data = reply_top ? reply_top_data : part_reply_data;

endmodule
