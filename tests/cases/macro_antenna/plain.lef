# A macro LEF without antenna values, written for the tests of flow/top/macro_antenna.tcl
VERSION 5.7 ;
MACRO PLAIN
  CLASS BLOCK ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 0 0.26 0.26 ;
    END
  END A
END PLAIN
END LIBRARY
