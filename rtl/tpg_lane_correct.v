// Correction loop of one lane: correct, decide and subtract, one stage each,
// so that a channel's decision reaches its next correction within the three
// cycles of the rotation. The tail products arrive precomputed from the
// speculative read, and the decision only selects whether they are added.
// Stored values and pending corrections rotate through three-deep registers.
module tpg_lane_correct #(
    parameter TAIL_LEN = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   clear,
    input  wire [19:0]            y,
    input  wire                   y_gain,
    input  wire [1:0]             y_phase,
    input  wire [47:0]            threshold,
    input  wire [18*TAIL_LEN-1:0] corr,
    input  wire [9:0]             energy,
    output reg  [19:0]            r_c,
    output reg                    gain_c,
    output reg  [1:0]             phase_c,
    output reg                    found_d,
    output reg  [9:0]             energy_d
);

    // Decisions stay off for 24 cycles after a start, eight per channel, so
    // that the first one reported reads only values of samples taken after it.
    localparam HOLDOFF = 5'd24;

    function [19:0] saturate;
        input [20:0] value;
        begin
            if (value[20] != value[19])
                saturate = value[20] ? 20'h80000 : 20'h7FFFF;
            else
                saturate = value[19:0];
        end
    endfunction

    reg [20*(TAIL_LEN-1)-1:0] pending1;
    reg [20*(TAIL_LEN-2)-1:0] pending2;
    reg [20*(TAIL_LEN-2)-1:0] pending3;
    reg [19:0] stored [1:5];
    reg [19:0] r_d;
    reg [4:0]  holdoff;

    // correct
    wire [19:0] pending_now = pending1[19:0];
    wire [19:0] r_next = saturate({y[19], y} - {pending_now[19], pending_now});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_c <= 20'd0;
            gain_c <= 1'b0;
            phase_c <= 2'd0;
        end else begin
            r_c <= r_next;
            gain_c <= y_gain;
            phase_c <= y_phase;
        end
    end

    // decide
    wire signed [19:0] middle = stored[2];
    wire signed [19:0] left = stored[5];
    wire signed [19:0] right = r_c;
    wire [15:0] threshold_sel = phase_c[1] ? threshold[47:32] : (phase_c[0] ? threshold[31:16] : threshold[15:0]);
    wire above = ~middle[19] & (middle[18:0] > {3'd0, threshold_sel});
    wire found_next = (middle > left) & (middle >= right) & above & (holdoff == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_d <= 1'b0;
            holdoff <= 5'd0;
        end else if (clear) begin
            found_d <= 1'b0;
            holdoff <= HOLDOFF;
        end else begin
            found_d <= found_next;
            if (holdoff != 5'd0)
                holdoff <= holdoff - 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_d <= 20'd0;
            energy_d <= 10'd0;
        end else begin
            r_d <= r_c;
            energy_d <= energy;
        end
    end

    // subtract
    // A pending correction needs no saturation. Each product is within
    // 1023 * 2^(W-1) * 2^7 / 2^(W-1) = 130944, pulses of one channel are at
    // least two crossings apart, so at most three add into one crossing and
    // the sum stays within 392832, well inside 20 bits.
    wire [19:0] corr_first = found_d ? {2'b00, corr[17:0]} : 20'd0;
    wire [19:0] stored_next = saturate({r_d[19], r_d} - {1'b0, corr_first});
    wire [20*(TAIL_LEN-1)-1:0] pending_next;

    genvar i;
    generate
        for (i = 1; i < TAIL_LEN; i = i + 1) begin : g_pending
            wire [17:0] term = corr[18*i+17:18*i];
            wire [19:0] add = found_d ? {{2{term[17]}}, term} : 20'd0;
            wire [19:0] carried;

            if (i < TAIL_LEN - 1) begin : g_carried
                assign carried = pending3[20*(i-1)+19:20*(i-1)];
            end else begin : g_empty
                assign carried = 20'd0;
            end

            assign pending_next[20*(i-1)+19:20*(i-1)] = carried + add;
        end
    endgenerate

    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending1 <= {20*(TAIL_LEN-1){1'b0}};
            pending2 <= {20*(TAIL_LEN-2){1'b0}};
            pending3 <= {20*(TAIL_LEN-2){1'b0}};
            for (s = 1; s <= 5; s = s + 1)
                stored[s] <= 20'd0;
        end else if (clear) begin
            pending1 <= {20*(TAIL_LEN-1){1'b0}};
            pending2 <= {20*(TAIL_LEN-2){1'b0}};
            pending3 <= {20*(TAIL_LEN-2){1'b0}};
            for (s = 1; s <= 5; s = s + 1)
                stored[s] <= 20'd0;
        end else begin
            pending1 <= pending_next;
            pending2 <= pending1[20*(TAIL_LEN-1)-1:20];
            pending3 <= pending2;
            stored[1] <= stored_next;
            for (s = 2; s <= 5; s = s + 1)
                stored[s] <= stored[s-1];
        end
    end

endmodule
