# Top with a mirrored west bank and an east bank
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 647190 164970 ) ;
COMPONENTS 2 ;
    - u_bank0 wcb_bank + FIXED ( 8208 11340 ) FN ;
    - u_bank3 wcb_bank + FIXED ( 521856 11340 ) N ;
END COMPONENTS
END DESIGN
