# Lane 0's channel select of release 1.3.1 with its first two mask bits
# swapped: channel 0's decisions follow MASK[1] and channel 1's MASK[0]
/sg13g2_mux2_1 spare_lane0_tail_mux2_1_0 /{
  s/\.A0(\\g_lane\[0\]\.u_lane\.u_regs\.mask\[0\] )/.A0(\\g_lane[0].u_lane.u_regs.mask[1] )/
  n
  s/\.A1(\\g_lane\[0\]\.u_lane\.u_regs\.mask\[1\] )/.A1(\\g_lane[0].u_lane.u_regs.mask[0] )/
}
