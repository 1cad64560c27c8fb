// Partition testbench: replays model vectors and compares every output every cycle
`timescale 1ns/1ps

module tb_partition #(
    parameter TAIL_LEN = 5
);

    reg         clk_core = 1'b0;
    reg         rst_core_n = 1'b0;
    reg  [25:0] smp_data = 26'd0;
    reg  [1:0]  smp_phase = 2'd0;
    reg  [7:0]  cfg_addr = 8'd0;
    reg  [15:0] cfg_wdata = 16'd0;
    reg         cfg_write = 1'b0;
    reg         cfg_read = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [1:0]  cand_found;
    wire [19:0] cand_energy;
    wire [15:0] cfg_rdata;
    wire        cfg_rvalid;
    wire [7:0]  scan_out;

    tpg_partition #(
        .TAIL_LEN(TAIL_LEN)
    ) dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .rst_core_sync_n(1'b1),
        .rst_core_clr_n(1'b1),
        .smp_data(smp_data),
        .smp_phase(smp_phase),
        .cand_found(cand_found),
        .cand_energy(cand_energy),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_write(cfg_write),
        .cfg_read(cfg_read),
        .cfg_rdata(cfg_rdata),
        .cfg_rvalid(cfg_rvalid),
        .scan_en(1'b0),
        // The vectors give the partition's reset itself, which test mode
        // passes to the flops unchanged.
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    localparam MAX_CYCLES = 200000;

    reg [63:0] stimulus [0:MAX_CYCLES-1];
    reg [63:0] expected [0:MAX_CYCLES-1];
    reg [63:0] observed;
    string     case_dir;
    integer    cycles;
    integer    errors;
    integer    i;

    always #4.15835 clk_core = ~clk_core;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "build/partition_unit";
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 0;
        if (cycles <= 0 || cycles > MAX_CYCLES)
            $fatal(1, "bad +cycles=%0d", cycles);
        $readmemh({case_dir, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({case_dir, "/expected.hex"}, expected, 0, cycles - 1);
        errors = 0;

        for (i = 0; i < cycles; i = i + 1) begin
            // drive on the falling edge before edge i
            {rst_core_n, cfg_read, cfg_write, cfg_wdata, cfg_addr, smp_phase, smp_data} = stimulus[i][54:0];
            scan_in = stimulus[i][62:55];
            @(posedge clk_core);
            #1;
            observed = {24'd0, scan_out, cfg_rvalid, cfg_rdata, cand_energy, cand_found};
            if (observed !== expected[i]) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("MISMATCH cycle %0d: expected %h observed %h", i, expected[i], observed);
            end
            @(negedge clk_core);
        end

        if (errors == 0)
            $display("PARTITION PASS %0d cycles", cycles);
        else
            $display("PARTITION FAIL %0d mismatching cycles of %0d", errors, cycles);
        $finish;
    end

endmodule
