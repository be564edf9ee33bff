# Two block abstracts whose Metal4 obstruction covers their SRAM; the wide one has a strip outside it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO track_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 829.44 BY 161.28 ;
  OBS
    LAYER Metal4 ;
      RECT 20.2 21.16 802.68 137.94 ;
  END
END track_block
MACRO track_block_wide
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 829.44 BY 161.28 ;
  OBS
    LAYER Metal4 ;
      RECT 20.2 21.16 802.68 137.94 ;
      RECT 808.12 30.0 808.52 60.0 ;
  END
END track_block_wide
END LIBRARY
