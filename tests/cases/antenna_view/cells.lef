VERSION 5.8 ;
MACRO BUF
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.25 LAYER Metal1 ;
      ANTENNAGATEAREA 0.5 LAYER Metal1 ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.7 LAYER Metal1 ;
  END X
END BUF
MACRO DIODE
  CLASS CORE ANTENNACELL ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
    ANTENNADIFFAREA 2.0 LAYER Metal1 ;
  END A
END DIODE
END LIBRARY
