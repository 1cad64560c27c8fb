# Takes the functional input of cfg_addr_q[0] from cfg_addr_q[1], a wrong
# function that leaves the scan path as it was
/\\cfg_addr_q\[0\]\$_DFF_P[NP]0_ /,/\.SCE(/s/\.D([^)]*)/.D(\\cfg_addr_q[1] )/
