# a Metal3 obstruction over the west pin
/^     RECT 0.93 29.89 119.07 30.51 ;$/a\
     RECT 0 30 1 30.4 ;
