# Bad engine DEF for the floorplan check: a gap of 10 um, an unpaired macro, a macro off the north edge,
# a clock pin on the west edge, a lane pin out of line, a pin and a wire above M5 and 34% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpi_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 167616 155520 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3104 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 N DO 3104 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 18792 155250 FS DO 340 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_window.banks\[0\].u_bank.macro fakeram_256x128 + FIXED ( 0 71520 ) FN ;
    - u_window.banks\[1\].u_bank.macro fakeram_256x128 + FIXED ( 39152 71520 ) N ;
    - u_window.banks\[2\].u_bank.macro fakeram_256x128 + FIXED ( 55872 71520 ) FN ;
    - u_window.banks\[3\].u_bank.macro fakeram_256x128 + FIXED ( 82592 71520 ) N ;
    - u_dfa.u_trans_high.macro fakeram_256x128 + FIXED ( 99312 71520 ) N ;
    - u_dfa.u_trans_low.macro fakeram_256x128 + FIXED ( 138464 66520 ) N ;
    - u_dfa.u_class_map.macro fakeram7_64x21 + FIXED ( 131525 49872 ) N ;
    - u_huffman.symbol_table.macro fakeram7_256x32 + FIXED ( 17000 11520 ) FN ;
    - first SDFHx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - second SDFHx1_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
    - u_core_reset.sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - spare SDFHx1_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -108 -74529 ) ( 108 74529 )
        + FIXED ( 1308 74529 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 81132 42 ) N ;
    - dl_valid + NET dl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1980 ) N ;
    - dlane_out_valid[0] + NET dlane_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 167574 2076 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82192 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82384 42 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( first CLK )
      + ROUTED M7 ( 42 40000 ) ( 540 * ) ;
END NETS
END DESIGN
