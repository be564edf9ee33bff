VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO top
  CLASS BLOCK ;
  FOREIGN top 0 0 ;
  SIZE 96 BY 48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 0 20.2 1 ;
    END
  END clk
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10 0.72 10.2 ;
    END
  END smp_data[0]
  PIN sym_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  46.7 30 47.7 30.2 ;
    END
  END sym_data[0]
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  46.7 33.36 47.7 33.56 ;
    END
  END sym_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 1 32.2 23 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
     POLYGON 0 0 96 0 96 24 48 24 48 48 0 48 ;
    LAYER Metal1 ;
     RECT 10 10 96 24 ;
     RECT 10 24 38 48 ;
    LAYER Metal3 ;
     RECT 10 10 96 24 ;
     RECT 10 24 38 48 ;
     RECT  40 30 46.7 30.2 ;
    LAYER Metal5 ;
     RECT  20 20 30 40 ;
  END
END top
END LIBRARY
