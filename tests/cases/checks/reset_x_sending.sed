# Drops the reset of the formatter's sending flag, whose next value is
# sending | out_frame_start, so an unknown start value is never cleared
/^ *sending <= 1'b0;$/d
