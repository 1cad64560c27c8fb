// A small tpg_partition for the power table's own tests
module tpg_partition (clk_core,
    rst_core_n,
    cand_found,
    smp_data);
 input clk_core;
 input rst_core_n;
 output [0:0] cand_found;
 input [1:0] smp_data;

 wire _001_;
 wire _005_;
 wire clknet_0_clk_core;
 wire net1;
 wire net2;
 wire net3;
 wire tie_low;
 wire \g_lane[0].u_lane.found ;
 wire \g_lane[0].u_lane.u_filter.y[0] ;
 wire \smp_data_q[0] ;
 wire \smp_data_q[1] ;

 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_buf_2 input1 (.A(smp_data[0]),
    .X(net1));
 sg13g2_buf_2 input2 (.A(smp_data[1]),
    .X(net2));
 sg13g2_buf_2 hold1 (.A(net2),
    .X(net3));
 sg13g2_tielo _003_ (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 \smp_data_q[0]$_DFF_PN0_  (.Q(\smp_data_q[0] ),
    .CLK(clknet_0_clk_core),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .D(net1),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \smp_data_q[1]$_DFF_PN0_  (.Q(\smp_data_q[1] ),
    .CLK(clknet_0_clk_core),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .D(net3),
    .SCE(tie_low));
 sg13g2_nand2_1 _002_ (.A(\smp_data_q[0] ),
    .B(\smp_data_q[1] ),
    .Y(_001_));
 sg13g2_sdfrbpq_1 \g_lane[0].u_lane.u_filter.y[0]$_DFF_PN0_  (.Q(\g_lane[0].u_lane.u_filter.y[0] ),
    .CLK(clknet_0_clk_core),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .D(_001_),
    .SCE(tie_low));
 sg13g2_inv_2 _004_ (.A(\g_lane[0].u_lane.u_filter.y[0] ),
    .Y(_005_));
 sg13g2_sdfrbpq_1 \g_lane[0].u_lane.found$_DFF_PN0_  (.Q(\g_lane[0].u_lane.found ),
    .CLK(clknet_0_clk_core),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .D(_005_),
    .SCE(tie_low));
 sg13g2_buf_2 output3 (.A(\g_lane[0].u_lane.found ),
    .X(cand_found[0]));
endmodule
