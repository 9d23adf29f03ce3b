# Memory LEF test view: two inputs and one output
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO RM_TEST
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN D[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.0 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2 LAYER Metal2 ;
      ANTENNAMAXAREACAR 20.0 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1 0 1.26 0.26 ;
    END
  END D[0]
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 10.0 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1 LAYER Metal2 ;
      ANTENNAMAXAREACAR 100.0 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 3 0 3.26 0.26 ;
    END
  END CLK
  PIN Q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.988 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 5 0 5.26 0.26 ;
    END
  END Q[0]
END RM_TEST

END LIBRARY
