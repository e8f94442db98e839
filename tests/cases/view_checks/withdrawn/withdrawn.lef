VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fakeram_256x128
  FOREIGN fakeram_256x128 0 0 ;
  CLASS BLOCK ;
  SIZE 16.72 BY 84 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.976 0.048 42 ;
    END
  END clk
END fakeram_256x128

END LIBRARY
