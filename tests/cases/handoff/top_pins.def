VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 48000 ) ;
TRACKS X 480 DO 199 STEP 480 LAYER Metal4 ;
COMPONENTS 2 ;
    - u_blk0 blk + FIXED ( 7680 26880 ) N ;
    - u_blk1 blk + FIXED ( 48000 11520 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -11000 ) ( 1100 11000 )
        + FIXED ( 31100 12000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 20100 500 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10100 ) N ;
    - sym_data[0] + NET sym_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 47200 30100 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 47200 33460 ) N ;
END PINS
END DESIGN
