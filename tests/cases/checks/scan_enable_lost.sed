# Ties the scan enable of the first scan flop low, so that it captures its
# functional input while the chain shifts
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
