# Ties the reset pin of lane 1's found flag inactive, so that a core reset
# pulse leaves it at its loaded value
/\\g_lane\[1\]\.u_lane\.found\$_[A-Z0-9_]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
