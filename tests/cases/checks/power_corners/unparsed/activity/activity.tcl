set "::so::activity(clk_core)" {2.405e+08 0.5}
set "::so::activity(rst_core_n)" {0 1}
set "::so::activity(cand_found\[0\])" {1.1073e+07}
