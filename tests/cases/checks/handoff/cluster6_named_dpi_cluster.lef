VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# A six-engine cluster abstract whose macro keeps the eight-engine cluster's name
MACRO dpi_cluster
  FOREIGN dpi_cluster 0 0 ;
  CLASS BLOCK ;
  SIZE 560.304 BY 321.84 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 159.888 0.084 159.912 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 8 -0.009 10 321.849 ;
      LAYER M8 ;
        RECT 0 8 560.304 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 3 -0.009 5 321.849 ;
      LAYER M8 ;
        RECT 0 3 560.304 5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 560.304 321.84 ;
  END
END dpi_cluster

END LIBRARY
