// Original correction loop against a mutated copy, on shared inputs
module correct_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        clear,
    input wire [19:0] y,
    input wire        y_gain,
    input wire [1:0]  y_phase,
    input wire [47:0] threshold,
    input wire [71:0] corr,
    input wire [9:0]  energy
);

    wire [19:0] r_c_original, r_c_mutant;
    wire        gain_c_original, gain_c_mutant;
    wire [1:0]  phase_c_original, phase_c_mutant;
    wire        found_d_original, found_d_mutant;
    wire [9:0]  energy_d_original, energy_d_mutant;

    tpg_lane_correct #(.TAIL_LEN(4)) u_original (
        .clk(clk), .rst_n(rst_n), .clear(clear), .y(y), .y_gain(y_gain), .y_phase(y_phase),
        .threshold(threshold), .corr(corr), .energy(energy), .r_c(r_c_original), .gain_c(gain_c_original),
        .phase_c(phase_c_original), .found_d(found_d_original), .energy_d(energy_d_original)
    );

    tpg_lane_correct_mutant #(.TAIL_LEN(4)) u_mutant (
        .clk(clk), .rst_n(rst_n), .clear(clear), .y(y), .y_gain(y_gain), .y_phase(y_phase),
        .threshold(threshold), .corr(corr), .energy(energy), .r_c(r_c_mutant), .gain_c(gain_c_mutant),
        .phase_c(phase_c_mutant), .found_d(found_d_mutant), .energy_d(energy_d_mutant)
    );

    // reset in the first cycle
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // The tail reads r_c only through its candidate energy, which is zero
    // for every r_c of zero or below, so two such values are the same to it.
    wire quiet_original = r_c_original[19] | (r_c_original == 20'd0);
    wire quiet_mutant = r_c_mutant[19] | (r_c_mutant == 20'd0);

    always @(*) begin
        if (started) begin
            assert (found_d_original == found_d_mutant);
            assert (energy_d_original == energy_d_mutant);
            assert (gain_c_original == gain_c_mutant);
            assert (phase_c_original == phase_c_mutant);
            assert ((r_c_original == r_c_mutant) | (quiet_original & quiet_mutant));
        end
    end

endmodule
