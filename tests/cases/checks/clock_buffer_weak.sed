# Puts a drive-2 buffer in place of the first drive-16 clock buffer, which the clock cell check must refuse
0,/^\( *- clkbuf_[^ ]*\) sg13g2_buf_16 /s//\1 sg13g2_buf_2 /
