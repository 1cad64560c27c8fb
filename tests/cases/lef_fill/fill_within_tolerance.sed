# the TopMetal2 obstruction under the lower row of fill raised by 0.005 um, the tolerance
s/^     RECT 3 20 30 41.8 ;$/     RECT 3 20.005 30 41.8 ;/
