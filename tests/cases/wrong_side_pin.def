# check_floorplan must reject this layout: buses on the wrong edges
# expect: rq_in_valid on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120366 142560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2209 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2209 BY 1 STEP 54 0 ;
PINS 4 ;
    - rq_in_valid + NET rq_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 120324 70140 ) N ;
    - rq_out_valid + NET rq_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70140 ) N ;
    - up_out_valid + NET up_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 70208 ) N ;
    - up_in_valid + NET up_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 120331 70336 ) N ;
END PINS
NETS 4 ;
    - rq_in_valid ( PIN rq_in_valid ) + USE SIGNAL ;
    - rq_out_valid ( PIN rq_out_valid ) + USE SIGNAL ;
    - up_out_valid ( PIN up_out_valid ) + USE SIGNAL ;
    - up_in_valid ( PIN up_in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
