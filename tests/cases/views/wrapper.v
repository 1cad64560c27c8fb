module wrapper (clk_core, rst_core_n, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input [7:0] scan_in;
  output [7:0] scan_out;
  tpg_partition u_part (.clk_core(clk_core), .rst_core_n(rst_core_n), .scan_in(scan_in), .scan_out(scan_out));
endmodule
