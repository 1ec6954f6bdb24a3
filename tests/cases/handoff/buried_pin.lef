# Pin access case: data_in[1] lies 5 um inside the edge, under the obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bragg
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.32 BY 25.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 1 13.6 24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  25 1 28.6 24 ;
    END
  END VSS
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 8.3 1 8.5 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5 12.5 6 12.7 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.32 8.3 40.32 8.5 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.32 4.1 40.32 4.3 ;
    END
  END data_out[1]
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 25.2 ;
    LAYER Metal2 ;
     RECT  0 0 40.32 25.2 ;
    LAYER Metal3 ;
     RECT  0 0 40.32 25.2 ;
    LAYER Metal4 ;
     RECT  0 0 40.32 25.2 ;
    LAYER Metal5 ;
     RECT  0 0 40.32 25.2 ;
    LAYER TopMetal1 ;
     RECT  0 0 40.32 25.2 ;
  END
END bragg

END LIBRARY
