VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# The engine's lane pins alone, one bit of each field in every lane
MACRO dpi_engine
  FOREIGN dpi_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 168.912 BY 155.52 ;
  PIN dlane_in_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.000 0.084 10.024 ;
    END
  END dlane_in_valid[0]
  PIN dlane_in_credit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.000 0.084 20.024 ;
    END
  END dlane_in_credit[0]
  PIN dlane_out_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 168.828 10.000 168.912 10.024 ;
    END
  END dlane_out_valid[0]
  PIN dlane_out_credit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 168.828 20.000 168.912 20.024 ;
    END
  END dlane_out_credit[0]
  PIN dlane_in_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.000 0.084 11.024 ;
    END
  END dlane_in_valid[1]
  PIN dlane_in_credit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.000 0.084 21.024 ;
    END
  END dlane_in_credit[1]
  PIN dlane_out_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 168.828 11.000 168.912 11.024 ;
    END
  END dlane_out_valid[1]
  PIN dlane_out_credit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 168.828 21.000 168.912 21.024 ;
    END
  END dlane_out_credit[1]
  PIN dlane_in_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.000 0.084 12.024 ;
    END
  END dlane_in_valid[2]
  PIN dlane_in_credit[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.000 0.084 22.024 ;
    END
  END dlane_in_credit[2]
  PIN dlane_out_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 168.828 12.000 168.912 12.024 ;
    END
  END dlane_out_valid[2]
  PIN dlane_out_credit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 168.828 22.000 168.912 22.024 ;
    END
  END dlane_out_credit[2]
END dpi_engine

END LIBRARY
