VERSION 5.8 ;
DESIGN dpi_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168912 155520 ) ;
COMPONENTS 2 ;
    - u_huffman.symbol_table.macro fakeram7_256x32 + FIXED ( 17000 14784 ) FN ;
    - u_window.banks\[0\].u_bank.macro fakeram_256x128 + FIXED ( 0 71520 ) FN ;
END COMPONENTS
END DESIGN
