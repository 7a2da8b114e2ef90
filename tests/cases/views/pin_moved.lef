VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mac_column
  CLASS BLOCK ;
  FOREIGN mac_column 0 0 ;
  SIZE 10 BY 20 ;
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.988 0 3.012 0.084 ;
    END
  END fab_clk
  PIN casc_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0 5.012 0.084 ;
    END
  END casc_in[0]
  PIN op_ctrl[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.988 0.084 7.012 ;
    END
  END op_ctrl[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1 0.5 3.8 19.5 ;
      LAYER M8 ;
        RECT 0.5 2 9.5 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6 0.5 8.8 19.5 ;
      LAYER M8 ;
        RECT 0.5 10 9.5 12 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10 20 ;
    LAYER M7 ;
      RECT 0 0 10 20 ;
  END
END mac_column

END LIBRARY
