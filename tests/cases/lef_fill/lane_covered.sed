# a TopMetal2 obstruction reaching 3.2 um into lane 1
/^    LAYER TopMetal2 ;$/a\
     RECT 3 40 30 45 ;
