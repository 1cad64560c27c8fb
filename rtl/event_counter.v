// Saturating 16-bit event counter with clear
module event_counter (
    input             clk,
    input             rst_n,
    input             clear,
    input             pulse,
    output reg [15:0] count
);

// an event in the clearing cycle is kept
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        count <= 16'd0;
    else if (clear)
        count <= {15'd0, pulse};
    else if (pulse & ~&count)
        count <= count + 16'd1;
end

endmodule
