# Moves the reset pin of a command FIFO read pointer bit, which only both
# resets together may clear, onto the core reset port
/\\u_fifo\.read_gray\[0\]\$_[A-Z0-9_]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(rst_core_n)/
