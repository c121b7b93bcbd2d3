VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 143960 190188 ) ;
COMPONENTS 3 ;
    - first_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 170000 ) N ;
    - second_reg SDFHx1_ASAP7_75t_R + PLACED ( 62000 170000 ) N ;
    - third_reg SDFHx1_ASAP7_75t_R + PLACED ( 64000 170000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_reg SI ) + USE SIGNAL ;
    - first_q ( first_reg QN ) ( second_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( third_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( third_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
