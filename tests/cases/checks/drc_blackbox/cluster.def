VERSION 5.8 ;
DESIGN dpi_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 740880 321840 ) ;
COMPONENTS 2 ;
    - u_engine\[0\] dpi_engine + FIXED ( 25056 166320 ) N ;
    - u_engine\[7\] dpi_engine + FIXED ( 25056 24 ) FS ;
END COMPONENTS
END DESIGN
