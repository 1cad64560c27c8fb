// Reset generation for one clock domain.
//
// A reset of this domain alone is synchronized in both directions: run falls
// two edges after the port, which stops the FIFO pointer of this domain, and
// each region's reset_stage registers run one edge later for the rest of the
// domain. Only both_n, low while both reset ports are low, clears the two
// synchronizers asynchronously, and fifo_rst_n, the FIFO pointer reset and
// the clear of every reset_stage, follows it alone.
module reset_sync (
    input  clk,
    input  rst_n,
    input  both_n,
    input  test_mode,
    output run,
    output fifo_rst_n
);

wire run_sync;
wire fifo_run;

sync2 u_run_sync (
    .clk   (clk),
    .rst_n (both_n),
    .d     (rst_n),
    .q     (run_sync)
);

sync2 u_fifo_sync (
    .clk   (clk),
    .rst_n (both_n),
    .d     (1'b1),
    .q     (fifo_run)
);

// In test mode the ports clear the pointers and every reset_stage directly,
// and the tester holds them inactive while it shifts.
assign run = run_sync;
assign fifo_rst_n = test_mode ? both_n : fifo_run;

endmodule
