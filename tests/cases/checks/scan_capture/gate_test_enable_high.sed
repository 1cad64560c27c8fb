# Ties the test enable of lane 0's tail read clock gate high, so that the
# read registers take the capture pulse while their enable is low
/\\g_lane\[0\]\.u_lane\.u_tail\.u_read_gate\.u_cell /,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b1)/
