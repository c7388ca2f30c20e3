# Bank with four of its arrays, two mirrored and two not
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117288 142560 ) ;
COMPONENTS 4 ;
    - u_data0.u_array fakeregfile_128x64 + FIXED ( 89424 107856 ) FN ;
    - u_data5.u_array fakeregfile_128x64 + FIXED ( 54280 107856 ) N ;
    - u_mask0.u_array fakeregfile_128x64 + FIXED ( 81064 1104 ) N ;
    - u_tag0.u_array fakeram_32x46 + FIXED ( 16104 82704 ) FN ;
END COMPONENTS
END DESIGN
