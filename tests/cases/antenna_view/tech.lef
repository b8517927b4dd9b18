VERSION 5.8 ;
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.2 ;
END Metal3
END LIBRARY
