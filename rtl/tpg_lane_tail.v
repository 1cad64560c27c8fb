// Tail path of one lane. Every corrected value forms its energy and tail
// address, but the tail word is read and the products energy times tail are
// formed only for a candidate that can still become a pulse. For any other
// value the memory sees neither clock nor enable, and the product operands
// and the product register hold, so the decision never selects them. The
// memory, its port registers and its read data register have their own clock
// gates, so that the tail memory can be loaded while the lane is stopped.
module tpg_lane_tail #(
    parameter TAIL_LEN = 4
) (
    input  wire                   clk,
    input  wire                   datapath_clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   run,
    input  wire                   candidate,
    input  wire [19:0]            r_c,
    input  wire                   gain_c,
    input  wire [1:0]             phase_c,
    input  wire [8:0]             energy_shift,
    input  wire                   ram_clock_enable,
    input  wire                   tail_access,
    input  wire                   tail_write,
    input  wire                   tail_read,
    input  wire [5:0]             tail_addr,
    input  wire [63:0]            tail_data,
    output reg  [63:0]            read_data,
    output wire [1:0]             decision_phase,
    output reg  [18*TAIL_LEN-1:0] corr,
    output wire [9:0]             energy
);

    localparam WIDTH = (64 / TAIL_LEN > 12) ? 12 : 64 / TAIL_LEN;

    // candidate energy and tail address
    wire [2:0]  shift_s1 = phase_c[1] ? energy_shift[8:6] : (phase_c[0] ? energy_shift[5:3] : energy_shift[2:0]);
    wire [18:0] shifted = r_c[18:0] >> shift_s1;
    wire        clip = (shifted[18:10] != 9'd0);
    wire [9:0]  energy_next = r_c[19] ? 10'd0 : (clip ? 10'd1023 : shifted[9:0]);
    reg  [2:0]  range_next;

    always @(*) begin
        if (energy_next[9])
            range_next = 3'd7;
        else if (energy_next[8])
            range_next = 3'd6;
        else if (energy_next[7])
            range_next = 3'd5;
        else if (energy_next[6])
            range_next = 3'd4;
        else if (energy_next[5])
            range_next = 3'd3;
        else if (energy_next[4])
            range_next = 3'd2;
        else if (energy_next[3])
            range_next = 3'd1;
        else
            range_next = 3'd0;
    end

    // memory port registers and read data
    wire        ram_clk;
    wire        macro_clk;
    wire        read_clk;
    reg         ram_enable;
    reg         ram_write;
    reg         ram_read;
    reg         ram_access;
    reg         read_done;
    reg  [5:0]  ram_addr;
    reg  [63:0] ram_wdata;
    wire [63:0] ram_rdata;

    // A tail command opens the memory whatever the candidate, and a running
    // lane opens it only for a candidate.
    wire macro_enable = ram_enable & (ram_access | candidate);
    wire macro_read = ram_read & (ram_access | candidate);

    clock_gate u_ram_gate (
        .clk(clk),
        .enable(ram_clock_enable | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(ram_clk)
    );

    clock_gate u_macro_gate (
        .clk(clk),
        .enable((ram_clock_enable & macro_enable) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(macro_clk)
    );

    clock_gate u_read_gate (
        .clk(clk),
        .enable((ram_clock_enable & read_done) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge ram_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_read <= 1'b0;
            ram_access <= 1'b0;
            read_done <= 1'b0;
            ram_addr <= 6'd0;
            ram_wdata <= 64'd0;
        end else begin
            ram_enable <= run | tail_access;
            ram_write <= tail_access & tail_write;
            ram_read <= run | (tail_access & tail_read);
            ram_access <= tail_access;
            read_done <= macro_enable & macro_read;
            ram_addr <= run ? {phase_c, gain_c, range_next} : tail_addr;
            ram_wdata <= tail_data;
        end
    end

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 64'd0;
        else
            read_data <= ram_rdata;
    end

    // While the lane runs, the address register holds the phase of the value
    // that is decided in the following cycle.
    assign decision_phase = ram_addr[5:4];

    tail_ram u_ram (
        .clk(macro_clk),
        .enable(macro_enable),
        .write(ram_write),
        .read(macro_read),
        .addr(ram_addr),
        .wdata(ram_wdata),
        .rdata(ram_rdata)
    );

    // candidate energy and its shift, delayed to the read data
    // The first stage loads before the candidate is known, the later ones
    // only for a candidate.
    wire       stage2_clk;
    wire       stage3_clk;
    wire       product_clk;
    reg        candidate_2;
    reg        candidate_3;
    reg [9:0]  energy_s [1:3];
    reg [2:0]  shift_s [1:3];

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_s[1] <= 10'd0;
            shift_s[1] <= 3'd0;
            candidate_2 <= 1'b0;
            candidate_3 <= 1'b0;
        end else begin
            energy_s[1] <= energy_next;
            shift_s[1] <= shift_s1;
            candidate_2 <= candidate;
            candidate_3 <= candidate_2;
        end
    end

    clock_gate u_stage2_gate (
        .clk(clk),
        .enable((run & candidate) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    clock_gate u_stage3_gate (
        .clk(clk),
        .enable((run & candidate_2) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    clock_gate u_product_gate (
        .clk(clk),
        .enable((run & candidate_3) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_s[2] <= 10'd0;
            shift_s[2] <= 3'd0;
        end else begin
            energy_s[2] <= energy_s[1];
            shift_s[2] <= shift_s[1];
        end
    end

    always @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_s[3] <= 10'd0;
            shift_s[3] <= 3'd0;
        end else begin
            energy_s[3] <= energy_s[2];
            shift_s[3] <= shift_s[2];
        end
    end

    assign energy = energy_s[3];

    // tail products
    wire [2:0] shift_m = shift_s[3];
    wire signed [10:0] energy_signed = {1'b0, energy_s[3]};
    wire [18*TAIL_LEN-1:0] corr_next;

    // The low bits of each scaled product are dropped by the shift right.
    /* verilator lint_off UNUSEDSIGNAL */
    genvar i;
    generate
        for (i = 0; i < TAIL_LEN; i = i + 1) begin : g_product
            wire [WIDTH-1:0] coefficient = read_data[WIDTH*i+WIDTH-1:WIDTH*i];

            if (i == 0) begin : g_unsigned
                wire [WIDTH+9:0]  product = energy_s[3] * coefficient;
                wire [WIDTH+16:0] scaled = {7'd0, product} << shift_m;

                assign corr_next[17:0] = scaled[WIDTH+16:WIDTH-1];
            end else begin : g_signed
                wire signed [WIDTH-1:0]  weight = coefficient;
                wire signed [WIDTH+10:0] product = energy_signed * weight;
                wire [WIDTH+17:0] scaled = {{7{product[WIDTH+10]}}, product} << shift_m;

                assign corr_next[18*i+17:18*i] = scaled[WIDTH+16:WIDTH-1];
            end
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n)
            corr <= {18*TAIL_LEN{1'b0}};
        else
            corr <= corr_next;
    end

endmodule
