VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# An engine abstract whose VDD pin lies on M2 alone and which has no VSS pin
MACRO dpi_engine
  FOREIGN dpi_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.024 ;
    END
  END clk
  PIN dl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.2 2.024 ;
    END
  END dl_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M2 ;
        RECT 0 0 10.8 0.018 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END dpi_engine

END LIBRARY
