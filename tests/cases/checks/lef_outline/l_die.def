VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 60000 100000 ) ( 60000 60000 ) ( 100000 60000 ) ( 100000 0 ) ;
END DESIGN
