# Puts a drive-2 buffer on one of the hit counter's clock leaves, which the clock cell check must refuse
s/^\( *- clkbuf_eco_hit_0\) sg13g2_buf_4 /\1 sg13g2_buf_2 /
