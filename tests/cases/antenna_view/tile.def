VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 BUF + PLACED ( 0 0 ) N ;
    - u\[2\] BUF + PLACED ( 2000 0 ) N ;
    - d1 DIODE + PLACED ( 4000 0 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 1000 10000 ) S ;
    - b[0] + NET b[0] + DIRECTION INPUT + USE SIGNAL ;
    - unused + NET unused + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 10000 0 ) ( * 0 )
      NEW Metal3 ( 1000 5000 ) ( 5000 * )
      NEW Metal2 ( 1000 5000 ) Via2_YX
      NEW Metal3 ( 5000 5000 ) RECT ( -100 -100 100 100 ) ;
    - b[0] ( PIN b[0] ) ( u\[2\] A ) ( d1 A ) + USE SIGNAL ;
    - unused ( PIN unused ) + USE SIGNAL ;
    - y ( PIN y ) ( u1 X ) + USE SIGNAL ;
END NETS
END DESIGN
