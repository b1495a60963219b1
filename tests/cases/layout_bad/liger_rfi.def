# Routed layout that breaks every rule of check_layout: outline, pin edges, macro orientation and facing, layers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liger_rfi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 CoreSite 17280 11340 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 17280 15120 FS DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_fft_fwd.u_delay256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 860000 ) FS ;
    - u_history.u_bank0.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1000000 11340 ) N ;
    - u_history.u_bank1.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 2000000 797320 ) FS ;
    - u_flagger.state_q_reg sg13g2_sdfrbpq_1 + PLACED ( 1500000 500000 ) N ;
    - u_flagger.count_reg sg13g2_sdfrbpq_1 + PLACED ( 1520000 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 330 )
        + PLACED ( 400000 0 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 330 100 )
        + PLACED ( 0 500000 ) N ;
    - spare + NET spare + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -330 -100 ) ( 0 100 )
        + PLACED ( 3000000 500000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 1500000 600000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 600000 ) ( 3000000 600000 )
      NEW TopMetal1 2000 + SHAPE STRIPE ( 0 650000 ) ( 3000000 650000 ) ;
END SPECIALNETS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( u_flagger.state_q_reg D ) + USE SIGNAL
      + ROUTED Metal2 ( 400000 200 ) ( 400000 500000 )
      NEW TopMetal1 ( 400000 500000 ) ( 1500000 500000 ) ;
    - out_valid ( PIN out_valid ) ( u_flagger.count_reg Q ) + USE SIGNAL
      + ROUTED Metal3 ( 200 500000 ) ( 1520000 500000 ) ;
    - spare ( PIN spare ) + USE SIGNAL ;
END NETS
END DESIGN
