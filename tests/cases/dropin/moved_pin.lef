# Drop-in case: revision B with data_out[0] 1 um above its place
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bragg
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 25 ;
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
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.4520 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 12 1 12.2 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.1020 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.3614 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 8 1 8.2 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.2140 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 4 1 4.2 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39 9 40 9.2 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.3534 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39 4 40 4.2 ;
    END
  END data_out[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1300 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 16 1 16.2 ;
    END
  END rst_n
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 25 ;
  END
END bragg

END LIBRARY
