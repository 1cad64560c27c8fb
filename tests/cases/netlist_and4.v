// Netlist with one four-input AND, which the approved list removes
module netlist_and4 (
    input  wire clk,
    input  wire rst_n,
    input  wire [3:0] a,
    output wire y
);

    wire all_high;
    wire all_high_buf;

    sg13g2_and4_1 u_and (
        .A(a[0]),
        .B(a[1]),
        .C(a[2]),
        .D(a[3]),
        .X(all_high)
    );

    sg13g2_buf_2 u_buf (
        .A(all_high),
        .X(all_high_buf)
    );

    sg13g2_dfrbpq_1 \y_reg$q  (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(all_high_buf),
        .Q(y)
    );

endmodule
