# Floorplan that breaks every rule of check_floorplan: outline, utilization, macros, pins, TopMetal2, scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liger_rfi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 CoreSite 17280 11340 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 17280 15120 FS DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_fft_fwd.u_delay256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 17280 11340 ) N ;
    - u_history.u_bank0.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 730000 11340 ) N + HALO 10000 10000 10000 10000 ;
    - u_flagger.state_q_reg sg13g2_dfrbpq_1 + PLACED ( 1500000 11340 ) N ;
    - u_flagger.count_reg sg13g2_sdfrbpq_1 + PLACED ( 1520000 11340 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 330 )
        + PLACED ( 400000 0 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -330 -100 ) ( 330 100 )
        + PLACED ( 0 500000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 1500000 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 500000 ) ( 3000000 500000 ) ;
END SPECIALNETS
NETS 2 ;
    - in_valid ( PIN in_valid ) ( u_flagger.state_q_reg D ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_flagger.count_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
