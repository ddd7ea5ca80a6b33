VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cobh_dte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 FS DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_lane\[0\].u_dict.u_way\[0\].u_macro fakeregfile_128x64 + FIXED ( 10800 30240 ) FN ;
    - u_lane\[1\].u_dict.u_way\[0\].u_macro fakeregfile_128x64 + FIXED ( 19170 30240 ) N ;
    - u_lane\[0\].u_ingress.p_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 40500 ) N ;
    - u_lane\[1\].u_ingress.p_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 10260 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - ret1_valid + NET ret1_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 10012 79808 ) N ;
    - ret0_valid + NET ret0_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 20012 79808 ) N ;
    - trace_data[0] + NET trace_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -192 ) ( 12 192 ) + FIXED ( 30012 79808 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -192 -12 ) ( 192 12 ) + FIXED ( 59808 40020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M6 ( -800 -100 ) ( 800 100 ) + FIXED ( 30000 100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 57834 2160 ) ;
END SPECIALNETS
END DESIGN
