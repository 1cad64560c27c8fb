// Accept queue: resolves an applied accept to its window of frames and
// holds up to eight windows for the readout. Frames are indexed by crossing
// index, so the window starts at index - L - d - WB, and frames before the
// first locked crossing are counted as missing.
module accept_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        apply,
    input  wire [3:0]  delay,
    input  wire [10:0] index,
    input  wire [9:0]  count,
    input  wire [8:0]  trig_latency,
    input  wire [2:0]  win_before,
    input  wire [2:0]  win_after,
    input  wire        pop,
    input  wire        held,
    input  wire        started,
    output wire [10:0] head_first,
    output wire [2:0]  head_before,
    output wire [3:0]  head_frames,
    output wire [3:0]  head_missing,
    output reg  [3:0]  fill,
    output reg  [15:0] events,
    output reg         dropped,
    output reg         dropped_flag
);

    // applied accept
    reg        applied;
    reg [9:0]  applied_back;
    reg [10:0] applied_index;
    reg [9:0]  applied_count;
    reg [2:0]  applied_before;
    reg [2:0]  applied_after;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied <= 1'b0;
            applied_back <= 10'd0;
            applied_index <= 11'd0;
            applied_count <= 10'd0;
            applied_before <= 3'd0;
            applied_after <= 3'd0;
        end else begin
            applied <= apply;
            if (apply) begin
                applied_back <= {1'b0, trig_latency} + {6'd0, delay} + {7'd0, win_before};
                applied_index <= index;
                applied_count <= count;
                applied_before <= win_before;
                applied_after <= win_after;
            end
        end
    end

    // window, reaching back L + d + WB crossings
    wire [10:0] first = applied_index - {1'b0, applied_back};
    wire [3:0]  frames = {1'b0, applied_before} + {1'b0, applied_after} + 4'd1;
    wire [9:0]  shortfall = applied_back - applied_count;
    wire        reaches_back = applied_count < applied_back;
    wire [3:0]  missing = !reaches_back ? 4'd0
                        : (shortfall < {6'd0, frames}) ? shortfall[3:0] : frames;
    wire [21:0] entry = {first, applied_before, frames, missing};

    // The window that the readout holds before its packet starts still counts
    // as waiting, so that at most eight accepts wait besides the packet being sent.
    wire full = fill[3] | (held & (fill == 4'd7));
    wire push = applied & ~full;

    // storage, clocked only on a push
    wire       store_clk;
    reg [21:0] store [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;

    clock_gate u_store_gate (
        .clk(clk),
        .enable(push),
        .test_enable(scan_en),
        .gated_clk(store_clk)
    );

    integer k;
    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1)
                store[k] <= 22'd0;
        end else if (push) begin
            store[write_ptr] <= entry;
        end
    end

    assign head_first = store[read_ptr][21:11];
    assign head_before = store[read_ptr][10:8];
    assign head_frames = store[read_ptr][7:4];
    assign head_missing = store[read_ptr][3:0];

    // pointers and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            fill <= 4'd0;
            events <= 16'd0;
            dropped <= 1'b0;
            dropped_flag <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 3'd1;
            if (pop)
                read_ptr <= read_ptr + 3'd1;
            fill <= fill + {3'd0, push} - {3'd0, pop};
            if (push)
                events <= events + 16'd1;
            dropped <= applied & full;
            dropped_flag <= (started ? 1'b0 : dropped_flag) | (applied & full);
        end
    end

endmodule
