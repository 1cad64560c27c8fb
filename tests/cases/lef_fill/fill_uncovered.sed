# the TopMetal2 obstruction under the lower row of fill raised by 0.01 um, twice the tolerance
s/^     RECT 3 20 30 41.8 ;$/     RECT 3 20.01 30 41.8 ;/
