# Two blocks, R0 and MX, whose Metal4 obstructions lie inside their SRAMs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1689600 400000 ) ;
TRACKS X 0 DO 3520 STEP 480 LAYER Metal4 ;
COMPONENTS 2 ;
    - u_block0 track_block + FIXED ( 0 0 ) N ;
    - u_block1 track_block + FIXED ( 844800 200000 ) FS ;
END COMPONENTS
END DESIGN
