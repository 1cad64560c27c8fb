VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 38 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 38 BY 1 STEP 480 0 ;
TRACKS X 480 DO 42 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 36 STEP 420 LAYER Metal2 ;
GCELLGRID X 0 DO 3 STEP 7200 ;
GCELLGRID Y 0 DO 3 STEP 7200 ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 7 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 960 3780 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + SOURCE DIST + PLACED ( 1920 3780 ) N ;
    - FILLER_1_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 960 7560 ) FS ;
    - u_inv sg13g2_inv_1 + PLACED ( 5760 3780 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 7680 3780 ) N ;
    - u_reg sg13g2_dfrbpq_1 + PLACED ( 1440 7560 ) FS ;
    - FILLER_1_20 sg13g2_fill_4 + SOURCE DIST + PLACED ( 10560 7560 ) FS ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2400 0 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 12000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 19200 7560 )
      NEW Metal1 0 + SHAPE STRIPE ( 10080 7560 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 360 ) ( * 4200 ) Via1_XY
      NEW Metal1 ( 2400 4200 ) ( 5900 * ) ;
    - y ( PIN y ) ( u_nand Y ) + USE SIGNAL
      + ROUTED Metal2 ( 12000 360 ) ( * 4620 ) Via1_XY
      NEW Metal1 ( 12000 4620 ) ( 8100 * ) ;
END NETS
END DESIGN
