# The block's own layout: one SRAM at (19.2, 20.16)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 829440 161280 ) ;
COMPONENTS 1 ;
    - u_context.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 19200 20160 ) N ;
END COMPONENTS
END DESIGN
