VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  70 59.28 70.2 60 ;
    END
  END clk
  PIN data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 80 60 80.2 ;
    END
  END data
  OBS
    LAYER Metal1 ;
     RECT 0 0 100 60 ;
     RECT 0 60 60 100 ;
    LAYER Metal4 ;
     RECT 0 0 100 60 ;
     RECT 0 60 60 100 ;
  END
END block
END LIBRARY
