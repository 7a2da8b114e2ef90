VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.000 0.100 4.024 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.000 1.000 1.400 9.000 ;
    END
  END VDD
  OBS
    LAYER M2 ;
      RECT  0.000 0.000 10.000 10.000 ;
  END
END block

END LIBRARY
