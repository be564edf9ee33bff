VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 48000 ) ;
TRACKS X 480 DO 199 STEP 480 LAYER Metal4 ;
COMPONENTS 2 ;
    - u_blk0 blk + FIXED ( 7680 26880 ) N ;
    - u_blk1 blk + FIXED ( 48000 11520 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
