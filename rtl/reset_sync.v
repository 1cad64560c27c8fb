// Reset generation for one clock domain.
//
// A reset of this domain alone is synchronized in both directions: run falls
// two edges after the port, which stops the FIFO pointer of this domain, and
// rst_sync_n follows one edge later for the rest of the domain. Only both_n,
// low while both reset ports are low, clears the two synchronizers
// asynchronously, and fifo_rst_n, the FIFO pointer reset, follows it alone.
module reset_sync (
    input  clk,
    input  rst_n,
    input  both_n,
    input  test_mode,
    output run,
    output rst_sync_n,
    output fifo_rst_n
);

wire run_sync;
wire fifo_run;
reg  hold_n;

sync2 u_run_sync (
    .clk   (clk),
    .rst_n (both_n),
    .d     (rst_n),
    .q     (run_sync)
);

// Cleared from the FIFO reset, so that the raw ports reach only
// synchronizers, and from the port in test mode, so that scan shifting
// never clears it.
always @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n)
        hold_n <= 1'b0;
    else
        hold_n <= run_sync;
end

sync2 u_fifo_sync (
    .clk   (clk),
    .rst_n (both_n),
    .d     (1'b1),
    .q     (fifo_run)
);

// test mode hands the resets to the tester
assign run = run_sync;
assign rst_sync_n = test_mode ? rst_n : hold_n;
assign fifo_rst_n = test_mode ? both_n : fifo_run;

endmodule
