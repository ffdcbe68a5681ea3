# Bad cluster DEF for the floorplan check: a square die, a south engine not mirrored, channels of 20 and 44 um and
# a port on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpi_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_engine\[0\] dpi_engine + FIXED ( 25056 300000 ) N ;
    - u_engine\[1\] dpi_engine + FIXED ( 212672 300000 ) N ;
    - u_engine\[2\] dpi_engine + FIXED ( 212672 100000 ) N ;
    - u_engine\[3\] dpi_engine + FIXED ( 25056 100000 ) FS ;
    - top_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 200000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 201000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 599958 201000 ) N ;
END PINS
END DESIGN
