VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laholm_tpg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 2300000 ) ;
COMPONENTS 4 ;
- u_part0 tpg_partition + FIXED ( 60000 3780 ) N ;
- u_part1 tpg_partition + FIXED ( 60000 563100 ) N ;
- u_part2 tpg_partition + FIXED ( 60000 1092420 ) N ;
- u_part3 tpg_partition + FIXED ( 60000 1636740 ) N ;
END COMPONENTS
END DESIGN
