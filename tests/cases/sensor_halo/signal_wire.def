# expect: shapes of other nets on M1, M2, M3, M4 in the sensor keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640278 164970 ) ;
COMPONENTS 1 ;
    - u_tsense thermal_sensor + FIXED ( 300132 5940 ) N + HALO 4000 4000 4000 4000 ;
END COMPONENTS
NETS 2 ;
    - sensor_clock ( u_tsense CLK )
      + ROUTED M3 ( 303969 17940 ) ( 303969 30000 ) ;
    - spine_data
      + ROUTED M2 ( 290000 20016 ) ( 330000 20016 )
      NEW M4 ( 322000 19968 ) VIA45 ;
END NETS
END DESIGN
