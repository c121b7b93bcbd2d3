VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380106 494100 ) ;
COMPONENTS 3 ;
    - u_slice0 ipe_slice + FIXED ( 63504 232698 ) N ;
    - own_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 440000 ) N ;
    - segment_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 440000 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 42 440000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 42 441000 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 42 442000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 42 443000 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 42 444000 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 42 445000 ) E ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( own_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( own_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( segment_reg SI ) + USE SIGNAL ;
    - segment_q ( segment_reg QN ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_slice0 scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
