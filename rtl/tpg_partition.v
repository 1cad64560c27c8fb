// Partition: two lanes behind registers at every port.
module tpg_partition #(
    parameter TAIL_LEN = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        rst_core_sync_n,
    input  wire        rst_core_clr_n,
    input  wire [25:0] smp_data,
    input  wire [1:0]  smp_phase,
    output wire [1:0]  cand_found,
    output wire [19:0] cand_energy,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_read,
    output reg  [15:0] cfg_rdata,
    output reg         cfg_rvalid,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // The chains are stitched after placement.
    wire unused = |scan_in;

    assign scan_out = 8'd0;

    // The partition's own final stage of the core reset. The top's generator
    // gives its input and clear, and the port itself reaches it only in test
    // mode.
    wire core_rst_n;

    reset_stage u_reset (
        .clk        (clk_core),
        .run        (rst_core_sync_n),
        .clear_n    (rst_core_clr_n),
        .test_mode  (test_mode),
        .rst_port_n (rst_core_n),
        .rst_n      (core_rst_n)
    );

    // input registers
    reg [25:0] smp_data_q;
    reg [1:0]  smp_phase_q;
    reg [7:0]  cfg_addr_q;
    reg [15:0] cfg_wdata_q;
    reg        cfg_write_q;
    reg        cfg_read_q;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            smp_data_q <= 26'd0;
            smp_phase_q <= 2'd0;
            cfg_addr_q <= 8'd0;
            cfg_wdata_q <= 16'd0;
            cfg_write_q <= 1'b0;
            cfg_read_q <= 1'b0;
        end else begin
            smp_data_q <= smp_data;
            smp_phase_q <= smp_phase;
            cfg_addr_q <= cfg_addr;
            cfg_wdata_q <= cfg_wdata;
            cfg_write_q <= cfg_write;
            cfg_read_q <= cfg_read;
        end
    end

    // lanes
    wire [15:0] lane_rdata [0:1];

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_lane
            tpg_lane #(
                .TAIL_LEN(TAIL_LEN)
            ) u_lane (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .sample(smp_data_q[13*l+12:13*l]),
                .phase(smp_phase_q),
                .cfg_addr(cfg_addr_q[6:0]),
                .cfg_wdata(cfg_wdata_q),
                .cfg_write(cfg_write_q & (cfg_addr_q[7] == l)),
                .cfg_write_next(cfg_write & (cfg_addr[7] == l)),
                .cfg_rdata(lane_rdata[l]),
                .found(cand_found[l]),
                .energy(cand_energy[10*l+9:10*l])
            );
        end
    endgenerate

    // read-back register
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_rdata <= 16'd0;
            cfg_rvalid <= 1'b0;
        end else begin
            cfg_rvalid <= cfg_read_q;
            if (cfg_read_q)
                cfg_rdata <= cfg_addr_q[7] ? lane_rdata[1] : lane_rdata[0];
            else
                cfg_rdata <= 16'd0;
        end
    end

endmodule
