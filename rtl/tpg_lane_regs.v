// Lane registers: run control, channel configuration and tail memory commands.
// Each channel's registers and the tail data word sit behind their own clock
// gate, opened by a write to them (the tail word also by a memory read). A
// tail command is accepted only while the lane is stopped and walks a short
// pipeline that keeps the memory clock on until its access, and for a read
// the load of TAIL_DATA, is done.
module tpg_lane_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [6:0]   cfg_addr,
    input  wire [15:0]  cfg_wdata,
    input  wire         cfg_write,
    output reg  [15:0]  cfg_rdata,
    output reg          run,
    output reg  [2:0]   mask,
    output wire         start,
    output wire [35:0]  pedestal,
    output wire [5:0]   gain_shift,
    output wire [47:0]  threshold,
    output wire [8:0]   energy_shift,
    output wire [119:0] coeff,
    output reg  [5:0]   tail_addr,
    output wire [63:0]  tail_data,
    input  wire [63:0]  tail_rdata,
    output wire         tail_access,
    output wire         tail_write,
    output wire         tail_read,
    output wire         ram_clock_enable
);

    // address decode
    wire sel_ctrl   = (cfg_addr == 7'h00);
    wire sel_status = (cfg_addr == 7'h01);
    wire sel_addr   = (cfg_addr == 7'h02);
    wire sel_cmd    = (cfg_addr == 7'h03);
    wire sel_data   = (cfg_addr[6:2] == 5'b00001);

    // tail command
    wire cmd_valid = cfg_write & sel_cmd & (cfg_wdata[1:0] != 2'b00);
    assign tail_access = cmd_valid & ~run;
    assign tail_write = cfg_wdata[0];
    assign tail_read = cfg_wdata[1] & ~cfg_wdata[0];

    reg       access_d;
    reg [2:0] read_d;
    reg       run_d;
    reg       tail_rejected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_d <= 1'b0;
            read_d <= 3'b000;
        end else begin
            access_d <= tail_access;
            read_d <= {read_d[1:0], tail_access & tail_read};
        end
    end

    // The memory clock stays on for the access edge and, for a read, the
    // edge that registers the macro's output.
    assign ram_clock_enable = run | tail_access | access_d | read_d[1];

    // run control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            mask <= 3'b000;
            run_d <= 1'b0;
            tail_rejected <= 1'b0;
            tail_addr <= 6'd0;
        end else begin
            run_d <= run;
            if (cfg_write & sel_ctrl) begin
                run <= cfg_wdata[0];
                mask <= cfg_wdata[3:1];
            end
            if (cfg_write & sel_status)
                tail_rejected <= 1'b0;
            else if (cmd_valid & run)
                tail_rejected <= 1'b1;
            if (cfg_write & sel_addr)
                tail_addr <= cfg_wdata[5:0];
        end
    end

    assign start = run & ~run_d;

    // tail data word
    wire       data_load = read_d[2];
    wire       data_clk;
    reg [15:0] data_word [0:3];

    // Every clock gate of the lane also opens while the reset is asserted, so
    // that a simulator that sees no reset edge still clocks its registers
    // into reset.
    clock_gate u_data_gate (
        .clk(clk),
        .enable((cfg_write & sel_data) | data_load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_data
            wire write_word = cfg_write & sel_data & (cfg_addr[1:0] == w);

            always @(posedge data_clk or negedge rst_n) begin
                if (!rst_n)
                    data_word[w] <= 16'd0;
                else if (write_word)
                    data_word[w] <= cfg_wdata;
                else if (data_load)
                    data_word[w] <= tail_rdata[16*w+15:16*w];
            end

            assign tail_data[16*w+15:16*w] = data_word[w];
        end
    endgenerate

    // channel banks
    reg [15:0] bank_rdata [0:2];

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_bank
            wire       bank_sel = (cfg_addr[6:4] == j + 1);
            wire [3:0] offset = cfg_addr[3:0];
            wire       bank_clk;
            reg [11:0] pedestal_q;
            reg [1:0]  gain_shift_q;
            // held inverted so that the reset value 16'hFFFF needs no set flop
            reg [15:0] threshold_n;
            reg [2:0]  energy_shift_q;
            reg [7:0]  coeff_q [0:4];

            clock_gate u_bank_gate (
                .clk(clk),
                .enable((cfg_write & bank_sel) | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(bank_clk)
            );

            always @(posedge bank_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pedestal_q <= 12'd0;
                    gain_shift_q <= 2'd0;
                    threshold_n <= 16'd0;
                    energy_shift_q <= 3'd0;
                end else if (cfg_write & bank_sel) begin
                    if (offset == 4'd0)
                        pedestal_q <= cfg_wdata[11:0];
                    if (offset == 4'd1)
                        gain_shift_q <= cfg_wdata[1:0];
                    if (offset == 4'd2)
                        threshold_n <= ~cfg_wdata;
                    if (offset == 4'd3)
                        energy_shift_q <= cfg_wdata[2:0];
                end
            end

            genvar k;
            for (k = 0; k < 5; k = k + 1) begin : g_coeff
                always @(posedge bank_clk or negedge rst_n) begin
                    if (!rst_n)
                        coeff_q[k] <= 8'd0;
                    else if (cfg_write & bank_sel & (offset == k + 4))
                        coeff_q[k] <= cfg_wdata[7:0];
                end

                assign coeff[40*j+8*k+7:40*j+8*k] = coeff_q[k];
            end

            assign pedestal[12*j+11:12*j] = pedestal_q;
            assign gain_shift[2*j+1:2*j] = gain_shift_q;
            assign threshold[16*j+15:16*j] = ~threshold_n;
            assign energy_shift[3*j+2:3*j] = energy_shift_q;

            always @(*) begin
                case (offset)
                    4'd0: bank_rdata[j] = {4'd0, pedestal_q};
                    4'd1: bank_rdata[j] = {14'd0, gain_shift_q};
                    4'd2: bank_rdata[j] = ~threshold_n;
                    4'd3: bank_rdata[j] = {13'd0, energy_shift_q};
                    4'd4: bank_rdata[j] = {8'd0, coeff_q[0]};
                    4'd5: bank_rdata[j] = {8'd0, coeff_q[1]};
                    4'd6: bank_rdata[j] = {8'd0, coeff_q[2]};
                    4'd7: bank_rdata[j] = {8'd0, coeff_q[3]};
                    4'd8: bank_rdata[j] = {8'd0, coeff_q[4]};
                    default: bank_rdata[j] = 16'd0;
                endcase
            end
        end
    endgenerate

    // read-back
    always @(*) begin
        case (cfg_addr[6:4])
            3'd0: begin
                case (cfg_addr[3:0])
                    4'h0: cfg_rdata = {12'd0, mask, run};
                    4'h1: cfg_rdata = {14'd0, tail_rejected, run};
                    4'h2: cfg_rdata = {10'd0, tail_addr};
                    4'h4: cfg_rdata = data_word[0];
                    4'h5: cfg_rdata = data_word[1];
                    4'h6: cfg_rdata = data_word[2];
                    4'h7: cfg_rdata = data_word[3];
                    default: cfg_rdata = 16'd0;
                endcase
            end
            3'd1: cfg_rdata = bank_rdata[0];
            3'd2: cfg_rdata = bank_rdata[1];
            3'd3: cfg_rdata = bank_rdata[2];
            default: cfg_rdata = 16'd0;
        endcase
    end

endmodule
