VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  4.88 19 5.12 20 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  9.88 19 10.12 20 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  14.88 19 15.12 20 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 1 5 18 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  15 1 18 18 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 20 20 ;
    LAYER Metal2 ;
     RECT  0 0 20 20 ;
    LAYER Metal3 ;
     RECT  0 0 20 20 ;
    LAYER Metal4 ;
     RECT  0 0 20 19 ;
    LAYER Metal5 ;
     RECT  0 0 20 20 ;
    LAYER TopMetal1 ;
     RECT  0 0 20 20 ;
  END
END tiny
END LIBRARY
