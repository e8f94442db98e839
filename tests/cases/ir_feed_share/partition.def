VERSION 5.8 ;
DESIGN srsf_ru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -9000 ) ( 60 9000 )
        + LAYER M5 ( -2220 -9000 ) ( -2100 9000 )
        + FIXED ( 5000 10000 ) N ;
END PINS
END DESIGN
