// Two-flop synchronizer, one chain per bit
module sync2 #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

reg [WIDTH-1:0] meta;
reg [WIDTH-1:0] sync;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        meta <= {WIDTH{1'b0}};
        sync <= {WIDTH{1'b0}};
    end else begin
        meta <= d;
        sync <= meta;
    end
end

assign q = sync;

endmodule
