VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
END PINS
NETS 2 ;
    - out ( PIN out ) ( u1 Y ) + USE SIGNAL
      + ROUTED M4 ( 12 5000 ) ( 2000 * ) VIA34
      NEW M3 ( 2000 5000 ) ( * 6000 ) VIA23
      NEW M2 ( 2000 6000 ) ( 2500 * ) VIA12 ;
    - long ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M6 ( 1000 8000 ) ( 9000 * ) VIA56
      NEW M5 ( 9000 8000 ) ( * 7000 ) VIA45
      NEW M4 ( 9000 7000 ) ( 9500 * ) ;
END NETS
END DESIGN
