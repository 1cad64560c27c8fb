// Final stage of a domain's reset generator, one copy for each region that
// the domain resets. Every copy registers the same synchronizer output under
// the same clear, so all of them assert and release at the same clock edge.
module reset_stage (
    input  clk,
    input  run,
    input  clear_n,
    input  test_mode,
    input  rst_port_n,
    output rst_n
);

reg hold_n;

always @(posedge clk or negedge clear_n) begin
    if (!clear_n)
        hold_n <= 1'b0;
    else
        hold_n <= run;
end

// test mode hands the region's reset to the tester
assign rst_n = test_mode ? rst_port_n : hold_n;

endmodule
