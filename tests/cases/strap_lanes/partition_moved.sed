# u_part3 off the die, where no strap reaches
s/- u_part3 tpg_partition + FIXED ( 60000 1591380 ) N ;/- u_part3 tpg_partition + FIXED ( 2800000 1591380 ) N ;/
