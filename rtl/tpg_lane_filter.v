// Linearize and five-tap filter of one lane. The lane's three channels
// arrive in rotation, so the sample history is a twelve-deep delay line and
// the taps of one channel sit three stages apart. Each stage picks its
// channel's registers by the phase that travels with the data. A start clears
// the history only; what the other stages hold then is never reported,
// because decisions are held off until it has passed.
module tpg_lane_filter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire [12:0]  sample,
    input  wire [1:0]   phase,
    input  wire [35:0]  pedestal,
    input  wire [5:0]   gain_shift,
    input  wire [119:0] coeff,
    output reg  [19:0]  y,
    output reg          y_gain,
    output reg  [1:0]   y_phase,
    output wire [1:0]   next_phase
);

    // linearize
    wire [11:0] pedestal_sel = phase[1] ? pedestal[35:24] : (phase[0] ? pedestal[23:12] : pedestal[11:0]);
    wire [1:0]  shift_sel = phase[1] ? gain_shift[5:4] : (phase[0] ? gain_shift[3:2] : gain_shift[1:0]);
    wire [12:0] difference = {1'b0, sample[11:0]} - {1'b0, pedestal_sel};
    wire [15:0] difference_ext = {{3{difference[12]}}, difference};
    wire [15:0] x_next = sample[12] ? (difference_ext << shift_sel) : difference_ext;

    // The channel's coefficients are taken with its sample, so that the
    // multipliers start straight from registers.
    wire [39:0] coeff_sel = phase[1] ? coeff[119:80] : (phase[0] ? coeff[79:40] : coeff[39:0]);

    reg [15:0] x_l;
    reg        gain_l;
    reg [1:0]  phase_l;
    reg [39:0] coeff_l;
    reg [15:0] history [1:12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_l <= 16'd0;
            gain_l <= 1'b0;
            phase_l <= 2'd0;
            coeff_l <= 40'd0;
        end else begin
            x_l <= x_next;
            gain_l <= sample[12];
            phase_l <= phase;
            coeff_l <= coeff_sel;
        end
    end

    // sample history, cleared at a start
    integer h;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (h = 1; h <= 12; h = h + 1)
                history[h] <= 16'd0;
        end else if (clear) begin
            for (h = 1; h <= 12; h = h + 1)
                history[h] <= 16'd0;
        end else begin
            history[1] <= x_l;
            for (h = 2; h <= 12; h = h + 1)
                history[h] <= history[h-1];
        end
    end

    // products
    wire signed [15:0] tap [0:4];
    wire signed [23:0] product_next [0:4];

    assign tap[0] = x_l;
    assign tap[1] = history[3];
    assign tap[2] = history[6];
    assign tap[3] = history[9];
    assign tap[4] = history[12];

    // The linearized samples stay within +/-32760 (4095 shifted by up to
    // three), so every product lies within +/-4193280 and fits 23 bits. Its
    // register drops the 24th bit, which would only repeat the sign.
    reg [22:0] product [0:4];
    reg        gain_f1;
    reg [1:0]  phase_f1;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_tap
            wire signed [7:0] weight = coeff_l[8*k+7:8*k];

            assign product_next[k] = weight * tap[k];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    product[k] <= 23'd0;
                else
                    product[k] <= product_next[k][22:0];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_f1 <= 1'b0;
            phase_f1 <= 2'd0;
        end else begin
            gain_f1 <= gain_l;
            phase_f1 <= phase_l;
        end
    end

    // The sum fits 26 bits signed, so bits 25..6 are the exact 20-bit y.
    wire [25:0] addend [0:4];

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_addend
            assign addend[k] = {{3{product[k][22]}}, product[k]};
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] sum = addend[0] + addend[1] + addend[2] + addend[3] + addend[4];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y <= 20'd0;
            y_gain <= 1'b0;
            y_phase <= 2'd0;
        end else begin
            y <= sum[25:6];
            y_gain <= gain_f1;
            y_phase <= phase_f1;
        end
    end

    assign next_phase = phase_f1;

endmodule
