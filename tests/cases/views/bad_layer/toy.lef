# ------------------------------------------------------------------
# toy.lef  Abstract of a small block, an output on the wrong layer
# ------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO toy
  FOREIGN toy 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk_rf
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 7.916 5.016 8 ;
    END
  END clk_rf
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.084 2.024 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4 0.084 4.024 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.916 3 10 3.024 ;
    END
  END dout
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 7.916 6.024 8 ;
    END
  END rst_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 0 3.024 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2 1 2.544 7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  6 1 6.544 7 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0.5 0 9.5 8 ;
    LAYER M5 ;
     RECT  0 0.5 10 7.5 ;
    LAYER M6 ;
     RECT  0 0 10 8 ;
    LAYER M7 ;
     RECT  0 0 1.9 8 ;
     RECT  2.644 0 5.9 8 ;
     RECT  6.644 0 10 8 ;
  END
END toy

END LIBRARY
