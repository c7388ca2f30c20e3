# expect: VDD supply wire on M1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640278 164970 ) ;
COMPONENTS 1 ;
    - u_tsense thermal_sensor + FIXED ( 300132 5940 ) N + HALO 4000 4000 4000 4000 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 280000 3240 ) ( 340000 3240 ) ;
    - VDDA + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 296500 20000 ) ( 323500 20000 ) ;
END SPECIALNETS
END DESIGN
