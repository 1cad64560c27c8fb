// One lane: three channels in rotation through linearize, filter, correct
// and decide, with the tail read beside the correction loop for candidates
// that can still become pulses.
// The datapath clock runs only while RUN is set, and the first enabled edge
// after a start clears its history, stored values and pending corrections.
// The found flag and energy leave through an ungated register that forces
// them low while the lane is stopped.
module tpg_lane #(
    parameter TAIL_LEN = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [12:0] sample,
    input  wire [1:0]  phase,
    input  wire [6:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_write_next,
    output wire [15:0] cfg_rdata,
    output reg         found,
    output reg  [9:0]  energy
);

    wire                   run;
    wire [2:0]             mask;
    wire                   start;
    wire [35:0]            pedestal;
    wire [5:0]             gain_shift;
    wire [47:0]            threshold;
    wire [8:0]             energy_shift;
    wire [119:0]           coeff;
    wire [5:0]             tail_addr;
    wire [63:0]            tail_data;
    wire [63:0]            read_data;
    wire [1:0]             decision_phase;
    wire                   tail_access;
    wire                   tail_write;
    wire                   tail_read;
    wire                   ram_clock_enable;
    wire                   datapath_clk;
    wire [19:0]            y;
    wire                   y_gain;
    wire [1:0]             y_phase;
    wire [1:0]             next_phase;
    wire                   candidate;
    wire [19:0]            r_c;
    wire                   gain_c;
    wire [1:0]             phase_c;
    wire [18*TAIL_LEN-1:0] corr;
    wire [9:0]             energy_s;
    wire                   found_d;
    wire [9:0]             energy_d;

    tpg_lane_regs u_regs (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_write(cfg_write),
        .cfg_rdata(cfg_rdata),
        .run(run),
        .mask(mask),
        .start(start),
        .pedestal(pedestal),
        .gain_shift(gain_shift),
        .threshold(threshold),
        .energy_shift(energy_shift),
        .coeff(coeff),
        .tail_addr(tail_addr),
        .tail_data(tail_data),
        .tail_rdata(read_data),
        .tail_access(tail_access),
        .tail_write(tail_write),
        .tail_read(tail_read),
        .ram_clock_enable(ram_clock_enable)
    );

    clock_gate u_datapath_gate (
        .clk(clk),
        .enable(run | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    tpg_lane_filter u_filter (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .clear(start),
        .sample(sample),
        .phase(phase),
        .pedestal(pedestal),
        .gain_shift(gain_shift),
        .coeff(coeff),
        .y(y),
        .y_gain(y_gain),
        .y_phase(y_phase),
        .next_phase(next_phase)
    );

    tpg_lane_correct #(
        .TAIL_LEN(TAIL_LEN)
    ) u_correct (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .clear(start),
        .y(y),
        .y_gain(y_gain),
        .y_phase(y_phase),
        .next_phase(next_phase),
        .threshold(threshold),
        .threshold_write(cfg_write | cfg_write_next),
        .corr(corr),
        .energy(energy_s),
        .r_c(r_c),
        .gain_c(gain_c),
        .phase_c(phase_c),
        .candidate(candidate),
        .found_d(found_d),
        .energy_d(energy_d)
    );

    tpg_lane_tail #(
        .TAIL_LEN(TAIL_LEN)
    ) u_tail (
        .clk(clk),
        .datapath_clk(datapath_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(run),
        .candidate(candidate),
        .r_c(r_c),
        .gain_c(gain_c),
        .phase_c(phase_c),
        .energy_shift(energy_shift),
        .ram_clock_enable(ram_clock_enable),
        .tail_access(tail_access),
        .tail_write(tail_write),
        .tail_read(tail_read),
        .tail_addr(tail_addr),
        .tail_data(tail_data),
        .read_data(read_data),
        .decision_phase(decision_phase),
        .corr(corr),
        .energy(energy_s)
    );

    // Output register. The decision registers hold their last value while
    // the lane is stopped and for the first edge after a start, so the flag
    // is qualified by run and its delayed copy. A masked channel is still
    // decided and corrected, and only its report is dropped.
    wire masked = decision_phase[1] ? mask[2] : (decision_phase[0] ? mask[1] : mask[0]);
    wire keep = run & ~start & found_d & ~masked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
            energy <= 10'd0;
        end else begin
            found <= keep;
            energy <= keep ? energy_d : 10'd0;
        end
    end

endmodule
