VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  FOREIGN blk 0 0 ;
  SIZE 19.2 BY 9.6 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  5.66 0 5.86 1 ;
    END
  END a
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  10.46 0 10.66 1 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 0.5 4.2 9.1 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT 0 1 19.2 9.6 ;
    LAYER Metal4 ;
     RECT  0.5 2 1.4 8 ;
     RECT  12.74 1.5 13.0 9 ;
  END
END blk
END LIBRARY
