VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3100320 2079000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 6417 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_lane_0.u_word_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 161760 1152720 ) FS + HALO 5000 5000 5000 5000 ;
    - u_lane_0.u_word_1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 161760 956340 ) N + HALO 5000 5000 5000 5000 ;
    - u_lane_0.u_word_2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 161760 569520 ) S + HALO 5000 5000 5000 5000 ;
    - u_lane_0.u_word_3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 161760 371340 ) N + HALO 5000 5000 5000 5000 ;
    - u_intake.valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1200000 1500000 ) N ;
    - u_intake.ready_q$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1210000 1500000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -300 ) ( 150 300 )
        + PLACED ( 150 18900 ) E ;
    - tri_valid + NET tri_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -300 ) ( 150 300 )
        + PLACED ( 1500000 300 ) N ;
    - span_valid + NET span_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -300 ) ( 150 300 )
        + PLACED ( 1600000 300 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_intake.valid_q$_DFF_P_ CLK ) ( u_intake.ready_q$_DFF_P_ CLK ) + USE CLOCK ;
    - tri_valid ( PIN tri_valid ) ( u_intake.valid_q$_DFF_P_ D ) + USE SIGNAL ;
    - span_valid ( PIN span_valid ) ( u_intake.ready_q$_DFF_P_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
