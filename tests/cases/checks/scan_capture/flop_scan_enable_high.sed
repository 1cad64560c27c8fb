# Ties the scan enable of the boundary flop cfg_addr_q[0] high, so that it
# shifts through every capture instead of taking cfg_addr
/\\cfg_addr_q\[0\]\$_DFF_P[NP]0_ /,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b1)/
