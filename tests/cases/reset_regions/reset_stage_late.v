// Faulty reset_stage for the region proof: hold_n passes through one more
// flop, so the region releases one clock edge after the others.
module reset_stage_late (
    input  clk,
    input  run,
    input  clear_n,
    input  test_mode,
    input  rst_port_n,
    output rst_n
);

reg hold_n;
reg late_n;

always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
        hold_n <= 1'b0;
        late_n <= 1'b0;
    end else begin
        hold_n <= run;
        late_n <= hold_n;
    end
end

assign rst_n = test_mode ? rst_port_n : late_n;

endmodule
