# Ties the test enable of the command FIFO's entry 0 clock gate high, so that
# the entry takes a clk_dl capture pulse without a push
/\\u_fifo\.g_entry\[0\]\.u_entry_gate\.u_cell /,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b1)/
