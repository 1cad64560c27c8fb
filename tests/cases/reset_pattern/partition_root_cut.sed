# Ties the root of the partition's core reset high in test mode: the buffer
# that takes rst_core_n at the pin, where the port drives the reset network
# directly, and the test input of the bypass after the partition's own
# reset_stage copy, where that copy drives it
s/\.A(rst_core_n)/.A(1'b1)/
/\.A0(\\u_reset\.hold_n )/,/;/s/\.A1([^)]*)/.A1(1'b1)/
