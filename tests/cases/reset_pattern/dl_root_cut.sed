# Ties the test input of the downlink region's reset bypass high, the root of
# that region's reset in test mode, so that a rst_dl_n pulse reaches no flop
/\.A0(\\u_reset_\(dl\|decoder\)\.hold_n )/,/;/s/\.A1([^)]*)/.A1(1'b1)/
