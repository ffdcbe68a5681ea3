VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpi_cluster6 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560304 321840 ) ;
COMPONENTS 30 ;
    - u_engine\[0\] dpi_engine + FIXED ( 25056 166320 ) N ;
    - u_engine\[1\] dpi_engine + FIXED ( 205632 166320 ) N ;
    - u_engine\[2\] dpi_engine + FIXED ( 386208 166320 ) N ;
    - u_engine\[3\] dpi_engine + FIXED ( 386208 0 ) FS ;
    - u_engine\[4\] dpi_engine + FIXED ( 205632 0 ) FS ;
    - u_engine\[5\] dpi_engine + FIXED ( 25056 0 ) FS ;
    - tie_0_2_west TIELOx1_ASAP7_75t_L + PLACED ( 12428 196320 ) N ;
    - tie_0_2_east TIELOx1_ASAP7_75t_L + PLACED ( 199700 196320 ) N ;
    - tie_1_1_west TIELOx1_ASAP7_75t_L + PLACED ( 199700 186320 ) N ;
    - tie_1_1_east TIELOx1_ASAP7_75t_L + PLACED ( 380276 186320 ) N ;
    - tie_1_2_west TIELOx1_ASAP7_75t_L + PLACED ( 199700 196320 ) N ;
    - tie_1_2_east TIELOx1_ASAP7_75t_L + PLACED ( 380276 196320 ) N ;
    - tie_2_0_west TIELOx1_ASAP7_75t_L + PLACED ( 380276 176320 ) N ;
    - tie_2_0_east TIELOx1_ASAP7_75t_L + PLACED ( 557612 176320 ) N ;
    - tie_2_1_west TIELOx1_ASAP7_75t_L + PLACED ( 380276 186320 ) N ;
    - tie_2_1_east TIELOx1_ASAP7_75t_L + PLACED ( 557612 186320 ) N ;
    - tie_2_2_west TIELOx1_ASAP7_75t_L + PLACED ( 380276 196320 ) N ;
    - tie_2_2_east TIELOx1_ASAP7_75t_L + PLACED ( 557612 196320 ) N ;
    - tie_3_0_west TIELOx1_ASAP7_75t_L + PLACED ( 380276 10000 ) N ;
    - tie_3_0_east TIELOx1_ASAP7_75t_L + PLACED ( 557612 10000 ) N ;
    - tie_3_1_west TIELOx1_ASAP7_75t_L + PLACED ( 380276 20000 ) N ;
    - tie_3_1_east TIELOx1_ASAP7_75t_L + PLACED ( 557612 20000 ) N ;
    - tie_3_2_west TIELOx1_ASAP7_75t_L + PLACED ( 380276 30000 ) N ;
    - tie_3_2_east TIELOx1_ASAP7_75t_L + PLACED ( 557612 30000 ) N ;
    - tie_4_1_west TIELOx1_ASAP7_75t_L + PLACED ( 199700 20000 ) N ;
    - tie_4_1_east TIELOx1_ASAP7_75t_L + PLACED ( 380276 20000 ) N ;
    - tie_4_2_west TIELOx1_ASAP7_75t_L + PLACED ( 199700 30000 ) N ;
    - tie_4_2_east TIELOx1_ASAP7_75t_L + PLACED ( 380276 30000 ) N ;
    - tie_5_2_west TIELOx1_ASAP7_75t_L + PLACED ( 12428 30000 ) N ;
    - tie_5_2_east TIELOx1_ASAP7_75t_L + PLACED ( 199700 30000 ) N ;
END COMPONENTS
NETS 24 ;
    - tie_0_2_west_net ( tie_0_2_west L ) ( u_engine\[0\] dlane_in_valid\[2\] ) ;
    - tie_0_2_east_net ( tie_0_2_east L ) ( u_engine\[0\] dlane_out_credit\[2\] ) ;
    - tie_1_1_west_net ( tie_1_1_west L ) ( u_engine\[1\] dlane_in_valid\[1\] ) ;
    - tie_1_1_east_net ( tie_1_1_east L ) ( u_engine\[1\] dlane_out_credit\[1\] ) ;
    - tie_1_2_west_net ( tie_1_2_west L ) ( u_engine\[1\] dlane_in_valid\[2\] ) ;
    - tie_1_2_east_net ( tie_1_2_east L ) ( u_engine\[1\] dlane_out_credit\[2\] ) ;
    - tie_2_0_west_net ( tie_2_0_west L ) ( u_engine\[2\] dlane_in_valid\[0\] ) ;
    - tie_2_0_east_net ( tie_2_0_east L ) ( u_engine\[2\] dlane_out_credit\[0\] ) ;
    - tie_2_1_west_net ( tie_2_1_west L ) ( u_engine\[2\] dlane_in_valid\[1\] ) ;
    - tie_2_1_east_net ( tie_2_1_east L ) ( u_engine\[2\] dlane_out_credit\[1\] ) ;
    - tie_2_2_west_net ( tie_2_2_west L ) ( u_engine\[2\] dlane_in_valid\[2\] ) ;
    - tie_2_2_east_net ( tie_2_2_east L ) ( u_engine\[2\] dlane_out_credit\[2\] ) ;
    - tie_3_0_west_net ( tie_3_0_west L ) ( u_engine\[3\] dlane_in_valid\[0\] ) ;
    - tie_3_0_east_net ( tie_3_0_east L ) ( u_engine\[3\] dlane_out_credit\[0\] ) ;
    - tie_3_1_west_net ( tie_3_1_west L ) ( u_engine\[3\] dlane_in_valid\[1\] ) ;
    - tie_3_1_east_net ( tie_3_1_east L ) ( u_engine\[3\] dlane_out_credit\[1\] ) ;
    - tie_3_2_west_net ( tie_3_2_west L ) ( u_engine\[3\] dlane_in_valid\[2\] ) ;
    - tie_3_2_east_net ( tie_3_2_east L ) ( u_engine\[3\] dlane_out_credit\[2\] ) ;
    - tie_4_1_west_net ( tie_4_1_west L ) ( u_engine\[4\] dlane_in_valid\[1\] ) ;
    - tie_4_1_east_net ( tie_4_1_east L ) ( u_engine\[4\] dlane_out_credit\[1\] ) ;
    - tie_4_2_west_net ( tie_4_2_west L ) ( u_engine\[4\] dlane_in_valid\[2\] ) ;
    - tie_4_2_east_net ( tie_4_2_east L ) ( u_engine\[4\] dlane_out_credit\[2\] ) ;
    - tie_5_2_west_net ( tie_5_2_west L ) ( u_engine\[5\] dlane_in_valid\[2\] ) ;
    - tie_5_2_east_net ( tie_5_2_east L ) ( u_engine\[5\] dlane_out_credit\[2\] ) ;
END NETS
END DESIGN
