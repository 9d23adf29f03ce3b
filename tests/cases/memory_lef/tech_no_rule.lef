# Memory LEF test technology without an antenna rule
VERSION 5.7 ;

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
END Metal2

END LIBRARY
