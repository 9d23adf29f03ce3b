# Memory LEF test technology: one routing layer with the kit's metal rule
VERSION 5.7 ;

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal2

END LIBRARY
