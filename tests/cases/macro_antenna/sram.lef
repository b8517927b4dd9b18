# A small macro LEF written for the tests of flow/top/macro_antenna.tcl
VERSION 5.7 ;
MACRO SRAMX
  CLASS BLOCK ;
  PIN ADDR[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 14.7329 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
      ANTENNAMAXAREACAR 74.2589 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 0 0 0.26 0.26 ;
    END
  END ADDR[4]
  PIN DIN[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
      ANTENNAMAXAREACAR 20.0 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1 0 1.26 0.26 ;
    END
  END DIN[0]
  PIN DOUT[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    ANTENNAMAXAREACAR 90.0 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 2 0 2.26 0.26 ;
    END
  END DOUT[0]
END SRAMX
END LIBRARY
