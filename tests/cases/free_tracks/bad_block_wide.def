# A block whose Metal4 obstruction leaves its SRAM on a reserved track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1689600 400000 ) ;
TRACKS X 0 DO 3520 STEP 480 LAYER Metal4 ;
COMPONENTS 1 ;
    - u_block0 track_block_wide + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
