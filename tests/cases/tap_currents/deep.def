VERSION 5.8 ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -12000 -6000 ) ( -2000 6000 )
        + LAYER TopMetal2 ( 2000 -6000 ) ( 12000 6000 )
        + FIXED ( 50000 94000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
END DESIGN
