# Adds a flop on no scan chain
/^endmodule/i\
 sg13g2_sdfrbpq_1 unchained_flop (.CLK(clk_core),\
    .D(1'b0),\
    .Q(),\
    .RESET_B(rst_core_n),\
    .SCD(1'b0),\
    .SCE(1'b0));
