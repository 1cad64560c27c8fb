// Top four of the 24 decisions of a crossing, with the hit map. Each cycle
// the eight captured decisions are sorted in two groups of four and merged,
// so every cycle yields a sorted list. A frame then merges the lists of its
// phase 0, 1 and 2 cycles at fixed offsets, and a list whose phase does not
// continue the crossing (after a mark error) is left out.
module frame_sorter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  cand_found,
    input  wire [79:0] cand_energy,
    input  wire [1:0]  capture_phase,
    input  wire        list_second,
    input  wire        list_third,
    input  wire        frame_start,
    output reg  [23:0] hit_map,
    output wire [59:0] pulses
);

    // capture
    reg [7:0]  found_q;
    reg [79:0] energy_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_q <= 8'd0;
            energy_q <= 80'd0;
        end else begin
            found_q <= cand_found;
            energy_q <= cand_energy;
        end
    end

    // candidates and this cycle's hit bits
    wire [127:0] candidates;
    wire [23:0]  cycle_hits;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_cand
            localparam [4:0] BASE = 3 * w;
            wire [4:0] channel = BASE + {3'b000, capture_phase};
            assign candidates[16*w+15:16*w] = found_q[w] ? {1'b1, energy_q[10*w+9:10*w], ~channel}
                                                         : 16'd0;
        end
    endgenerate

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_hits
            assign cycle_hits[3*w] = found_q[w] & (capture_phase == 2'd0);
            assign cycle_hits[3*w+1] = found_q[w] & (capture_phase == 2'd1);
            assign cycle_hits[3*w+2] = found_q[w] & (capture_phase == 2'd2);
        end
    endgenerate

    // hit map over the crossing
    reg [23:0] hits_0;
    reg [23:0] hits_01;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hits_0 <= 24'd0;
            hits_01 <= 24'd0;
            hit_map <= 24'd0;
        end else begin
            hits_0 <= cycle_hits;
            hits_01 <= hits_0 | ((capture_phase == 2'd1) ? cycle_hits : 24'd0);
            hit_map <= hits_01 | ((capture_phase == 2'd2) ? cycle_hits : 24'd0);
        end
    end

    // per-cycle list
    wire [63:0] sorted_low;
    wire [63:0] sorted_high;
    reg  [63:0] group_low;
    reg  [63:0] group_high;
    wire [63:0] cycle_list;
    reg  [63:0] list;
    reg  [63:0] list_before;

    frame_sort4 u_sort_low (
        .in(candidates[63:0]),
        .out(sorted_low)
    );

    frame_sort4 u_sort_high (
        .in(candidates[127:64]),
        .out(sorted_high)
    );

    frame_merge4 u_merge_groups (
        .a(group_low),
        .b(group_high),
        .b_valid(1'b1),
        .out(cycle_list)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_low <= 64'd0;
            group_high <= 64'd0;
            list <= 64'd0;
            list_before <= 64'd0;
        end else begin
            group_low <= sorted_low;
            group_high <= sorted_high;
            list <= cycle_list;
            list_before <= list;
        end
    end

    // merge of the three phases
    localparam [63:0] EMPTY = 64'd0;

    wire [63:0] merged_01;
    wire [63:0] merged_012;
    reg  [63:0] lists_01;
    reg  [63:0] frame_list;

    frame_merge4 u_merge_phase1 (
        .a(list_before),
        .b(list),
        .b_valid(list_second),
        .out(merged_01)
    );

    frame_merge4 u_merge_phase2 (
        .a(lists_01),
        .b(list),
        .b_valid(list_third),
        .out(merged_012)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lists_01 <= EMPTY;
            frame_list <= EMPTY;
        end else begin
            lists_01 <= merged_01;
            if (frame_start)
                frame_list <= merged_012;
        end
    end

    // pulse slots {channel, energy}, largest first
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_pulse
            assign pulses[59-15*s:45-15*s] = {~frame_list[16*s+4:16*s], frame_list[16*s+14:16*s+5]};
        end
    endgenerate

endmodule
