# Engine abstract for the bad cluster case: the outline and one scan pin each way
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dpi_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 167.616 BY 155.52 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.000 0.000 80.024 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.192 0.000 80.216 0.084 ;
    END
  END scan_out[0]
END dpi_engine
END LIBRARY
