# expect: clk: on 0 die edges, expected one
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 647190 164970 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 2035 153500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 152660 ) N ;
    - VDDA + NET VDDA + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -2000 -7000 ) ( 2000 7000 )
        + FIXED ( 303595 42485 ) N ;
END PINS
END DESIGN
