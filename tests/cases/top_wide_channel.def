# expect: channel u_bank0 to u_bank1 is
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640278 164970 ) ;
COMPONENTS 13 ;
    - u_bank0 wcb_bank + FIXED ( 2000 11340 ) FN ;
    - u_bank1 wcb_bank + FIXED ( 131760 11340 ) FN ;
    - u_bank2 wcb_bank + FIXED ( 393120 11340 ) N ;
    - u_bank3 wcb_bank + FIXED ( 516672 11340 ) N ;
    - u_tsense thermal_sensor + FIXED ( 300132 5940 ) N + HALO 4000 4000 4000 4000 ;
    - scan_flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 280000 80190 ) N ;
    - scan_flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 285022 80190 ) N ;
    - scan_flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 290044 80190 ) N ;
    - scan_flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 295066 80190 ) N ;
    - scan_flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 300088 80190 ) N ;
    - scan_flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 305110 80190 ) N ;
    - scan_flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 310132 80190 ) N ;
    - scan_flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 315154 80190 ) N ;
END COMPONENTS
PINS 23 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 35 153500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 152000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 151000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40000 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 313884 164928 ) N ;
    - mc_req_valid + NET mc_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 313884 42 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 136000 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 136768 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 137536 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 138304 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 139072 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 139840 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 140608 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 141376 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 142144 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 142912 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 143680 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 144448 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 145216 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 145984 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 146752 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 147520 ) N ;
END PINS
BLOCKAGES 21 ;
    - LAYER M1 RECT ( 296132 1940 ) ( 324132 21940 ) ;
    - LAYER M2 RECT ( 296132 1940 ) ( 324132 21940 ) ;
    - LAYER M4 RECT ( 296132 1940 ) ( 324132 21940 ) ;
    - LAYER M3 RECT ( 296132 1940 ) ( 324132 17940 ) ;
    - LAYER M3 RECT ( 296132 17940 ) ( 304074 21940 ) ;
    - LAYER M3 RECT ( 304128 17940 ) ( 304938 21940 ) ;
    - LAYER M3 RECT ( 304992 17940 ) ( 305802 21940 ) ;
    - LAYER M3 RECT ( 305856 17940 ) ( 306666 21940 ) ;
    - LAYER M3 RECT ( 306720 17940 ) ( 307530 21940 ) ;
    - LAYER M3 RECT ( 307584 17940 ) ( 308394 21940 ) ;
    - LAYER M3 RECT ( 308448 17940 ) ( 309258 21940 ) ;
    - LAYER M3 RECT ( 309312 17940 ) ( 310122 21940 ) ;
    - LAYER M3 RECT ( 310176 17940 ) ( 310986 21940 ) ;
    - LAYER M3 RECT ( 311040 17940 ) ( 311850 21940 ) ;
    - LAYER M3 RECT ( 311904 17940 ) ( 312714 21940 ) ;
    - LAYER M3 RECT ( 312768 17940 ) ( 313578 21940 ) ;
    - LAYER M3 RECT ( 313632 17940 ) ( 314442 21940 ) ;
    - LAYER M3 RECT ( 314496 17940 ) ( 315306 21940 ) ;
    - LAYER M3 RECT ( 315360 17940 ) ( 316170 21940 ) ;
    - LAYER M3 RECT ( 316224 17940 ) ( 324132 21940 ) ;
    - PLACEMENT + COMPONENT u_tsense RECT ( 296132 1940 ) ( 324132 21940 ) ;
END BLOCKAGES
SPECIALNETS 3 ;
    - VDD  + ROUTED M8 2000 + SHAPE STRIPE ( 0 50000 ) ( 640278 * ) NEW M9 6000 + SHAPE STRIPE ( 100000 0 ) ( * 164970 ) + USE POWER ;
    - VSS ( u_tsense VSS ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 70000 ) ( 640278 * ) NEW M9 6000 + SHAPE STRIPE ( 120000 0 ) ( * 164970 ) + USE GROUND ;
    - VDDA ( u_tsense VDDA ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 90000 ) ( 640278 * ) NEW M9 6000 + SHAPE STRIPE ( 140000 0 ) ( * 164970 ) + USE POWER ;
END SPECIALNETS
NETS 23 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) + USE SIGNAL ;
    - l2_req_valid ( PIN l2_req_valid ) + USE SIGNAL ;
    - mc_req_valid ( PIN mc_req_valid ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( scan_flop_32 SI ) + USE SIGNAL ;
    - scan_out[32] ( scan_flop_32 QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( scan_flop_33 SI ) + USE SIGNAL ;
    - scan_out[33] ( scan_flop_33 QN ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( scan_flop_34 SI ) + USE SIGNAL ;
    - scan_out[34] ( scan_flop_34 QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( scan_flop_35 SI ) + USE SIGNAL ;
    - scan_out[35] ( scan_flop_35 QN ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( scan_flop_36 SI ) + USE SIGNAL ;
    - scan_out[36] ( scan_flop_36 QN ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( scan_flop_37 SI ) + USE SIGNAL ;
    - scan_out[37] ( scan_flop_37 QN ) ( PIN scan_out[37] ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( scan_flop_38 SI ) + USE SIGNAL ;
    - scan_out[38] ( scan_flop_38 QN ) ( PIN scan_out[38] ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( scan_flop_39 SI ) + USE SIGNAL ;
    - scan_out[39] ( scan_flop_39 QN ) ( PIN scan_out[39] ) + USE SIGNAL ;
END NETS
END DESIGN
