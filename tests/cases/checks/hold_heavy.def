VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 12 ;
- hold1 sg13g2_buf_2 + PLACED ( 960 3780 ) N ;
- hold2 sg13g2_buf_2 + PLACED ( 3840 3780 ) N ;
- cell_0 sg13g2_nand2_1 + PLACED ( 960 7560 ) N ;
- cell_1 sg13g2_nand2_1 + PLACED ( 1920 7560 ) N ;
- cell_2 sg13g2_nand2_1 + PLACED ( 2880 7560 ) N ;
- cell_3 sg13g2_nand2_1 + PLACED ( 3840 7560 ) N ;
- cell_4 sg13g2_nand2_1 + PLACED ( 4800 7560 ) N ;
- cell_5 sg13g2_nand2_1 + PLACED ( 5760 7560 ) N ;
- cell_6 sg13g2_nand2_1 + PLACED ( 6720 7560 ) N ;
- cell_7 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
- cell_8 sg13g2_sdfrbpq_1 + PLACED ( 960 11340 ) N ;
- cell_9 sg13g2_sdfrbpq_1 + PLACED ( 11520 11340 ) N ;
END COMPONENTS
END DESIGN
