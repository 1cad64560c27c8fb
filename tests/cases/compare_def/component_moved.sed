s/- u_reg sg13g2_dfrbpq_1 + PLACED ( 1440 7560 ) FS ;/- u_reg sg13g2_dfrbpq_1 + PLACED ( 1920 7560 ) FS ;/
