VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bolide_vcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195048 162540 ) ;
COMPONENTS 3 ;
    - u_lane\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 46386 78864 ) FN ;
    - _000100_ INVx1_ASAP7_75t_L + PLACED ( 5346 10800 ) N ;
    - _000135_ INVx1_ASAP7_75t_L + PLACED ( 75546 50220 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1650 -800 ) ( 1650 800 )
        + FIXED ( 1650 800 ) N
      + PORT
        + LAYER M9 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 101300 100000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -800 -2000 ) ( 800 2000 )
        + FIXED ( 800 48700 ) N
      + PORT
        + LAYER M9 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 151300 100000 ) N ;
END PINS
END DESIGN
