VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1600000 ) ( 1200000 1600000 ) ( 1200000 1000000 ) ( 2000000 1000000 ) ( 2000000 0 ) ;
END DESIGN
