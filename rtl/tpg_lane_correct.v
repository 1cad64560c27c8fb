// Correction loop of one lane: correct, decide and subtract, one stage each,
// so that a channel's decision reaches its next correction within the three
// cycles of the rotation. The tail products arrive precomputed from the tail
// read, and the decision only selects whether they are added. Stored values
// and pending corrections rotate through three-deep registers.
//
// One cycle after a corrected value is formed, the candidate flag tells the
// tail path whether that value can still become a pulse. Its decision comes
// two cycles later, and it compares the stored value, which is never above
// the corrected one, against the threshold and the previous stored value.
// A value that is negative, does not rise above the previous one or does not
// clear the threshold can therefore never be found, and the tail read and
// products are skipped for it.
module tpg_lane_correct #(
    parameter TAIL_LEN = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   clear,
    input  wire [19:0]            y,
    input  wire                   y_gain,
    input  wire [1:0]             y_phase,
    input  wire [1:0]             next_phase,
    input  wire [47:0]            threshold,
    input  wire                   threshold_write,
    input  wire [18*TAIL_LEN-1:0] corr,
    input  wire [9:0]             energy,
    output reg  [19:0]            r_c,
    output reg                    gain_c,
    output reg  [1:0]             phase_c,
    output wire                   candidate,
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

    // Each pending entry keeps only the bits that its sum can reach: one
    // product needs 18, two need 19 and three or more all 20. The upper bits
    // of a narrower entry would only repeat its sign, so they are rebuilt on
    // reading.
    function integer entry_width;
        input integer terms;
        entry_width = (terms >= 3) ? 20 : 17 + terms;
    endfunction

    wire [19:0] pending_now;
    wire [20*(TAIL_LEN-2)-1:0] pending3;
    reg [19:0] stored [1:5];
    reg [19:0] r_d;
    reg [4:0]  holdoff;

    // correct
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

    // candidate qualification
    // The decision sees the threshold two edges later, so a configuration
    // write landing on either of those edges lets the value through.
    wire [15:0] candidate_threshold = next_phase[1] ? threshold[47:32] : (next_phase[0] ? threshold[31:16] : threshold[15:0]);
    wire        candidate_rises = $signed(r_d) > $signed(stored[3]);
    wire        candidate_clears = r_d[18:0] > {3'd0, candidate_threshold};

    assign candidate = ~r_d[19] & candidate_rises & (candidate_clears | threshold_write);

    // subtract
    // A pending correction needs no saturation. Each product is within
    // 1023 * 2^(W-1) * 2^7 / 2^(W-1) = 130944, pulses of one channel are at
    // least two crossings apart, so at most three add into one crossing and
    // the sum stays within 392832, well inside 20 bits.
    wire [19:0] corr_first = found_d ? {2'b00, corr[17:0]} : 20'd0;
    wire [19:0] stored_next = saturate({r_d[19], r_d} - {1'b0, corr_first});

    genvar i;
    generate
        for (i = 1; i < TAIL_LEN; i = i + 1) begin : g_pending
            localparam ENTRY_WIDTH = entry_width(TAIL_LEN - i);
            wire [17:0] term = corr[18*i+17:18*i];
            wire [19:0] add = found_d ? {{2{term[17]}}, term} : 20'd0;
            wire [19:0] carried;
            reg  [ENTRY_WIDTH-1:0] first;

            if (i < TAIL_LEN - 1) begin : g_carried
                assign carried = pending3[20*(i-1)+19:20*(i-1)];
            end else begin : g_empty
                assign carried = 20'd0;
            end

            // the bits above the entry's width only repeat its sign
            /* verilator lint_off UNUSEDSIGNAL */
            wire [19:0] sum = carried + add;
            /* verilator lint_on UNUSEDSIGNAL */
            if (i == 1) begin : g_now
                assign pending_now = {{(21-ENTRY_WIDTH){first[ENTRY_WIDTH-1]}}, first[ENTRY_WIDTH-2:0]};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    first <= {ENTRY_WIDTH{1'b0}};
                else if (clear)
                    first <= {ENTRY_WIDTH{1'b0}};
                else
                    first <= sum[ENTRY_WIDTH-1:0];
            end

            // the same entry one and two rotations later
            if (i > 1) begin : g_later
                reg [ENTRY_WIDTH-1:0] second;
                reg [ENTRY_WIDTH-1:0] third;

                assign pending3[20*(i-2)+19:20*(i-2)] = {{(21-ENTRY_WIDTH){third[ENTRY_WIDTH-1]}}, third[ENTRY_WIDTH-2:0]};

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        second <= {ENTRY_WIDTH{1'b0}};
                        third <= {ENTRY_WIDTH{1'b0}};
                    end else if (clear) begin
                        second <= {ENTRY_WIDTH{1'b0}};
                        third <= {ENTRY_WIDTH{1'b0}};
                    end else begin
                        second <= first;
                        third <= second;
                    end
                end
            end
        end
    endgenerate

    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (s = 1; s <= 5; s = s + 1)
                stored[s] <= 20'd0;
        end else if (clear) begin
            for (s = 1; s <= 5; s = s + 1)
                stored[s] <= 20'd0;
        end else begin
            stored[1] <= stored_next;
            for (s = 2; s <= 5; s = s + 1)
                stored[s] <= stored[s-1];
        end
    end

endmodule
