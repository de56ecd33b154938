VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 10 ;
    - bus_in[0] + NET bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 2000 ) N ;
    - bus_in[1] + NET bus_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 4000 ) N ;
    - bus_in[2] + NET bus_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 6000 ) N ;
    - bus_in[3] + NET bus_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 8000 ) N ;
    - bus_out[0] + NET bus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 19965 2000 ) N ;
    - bus_out[1] + NET bus_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 19965 4128 ) N ;
    - bus_out[2] + NET bus_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15000 9958 ) N ;
    - bus_out[3] + NET bus_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -35 ) ( 16 35 )
        + PLACED ( 19965 8000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 15000 5000 ) N ;
END PINS
END DESIGN
