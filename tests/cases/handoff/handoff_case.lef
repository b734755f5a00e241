VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.24 BY 10.88 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT 1.31 10.48 1.45 10.88 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT 4.99 0.00 5.13 0.40 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met2 ;
        RECT 8.67 0.00 8.81 0.40 ;
    END
  END d[1]
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4450 ;
    PORT
      LAYER met2 ;
        RECT 12.35 10.48 12.49 10.88 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4450 ;
    PORT
      LAYER met2 ;
        RECT 16.03 10.48 16.17 10.88 ;
    END
  END q[1]
  OBS
    LAYER met1 ;
      RECT 0.00 0.00 20.24 10.88 ;
  END
END handoff_case

END LIBRARY
