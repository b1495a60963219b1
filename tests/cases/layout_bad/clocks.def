# Clock tree that breaks every rule of check_clocks: skew, SRAM pins, lead and skew, leaf room, ungated hclk leaf
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liger_rfi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 15 ;
    - clk_root sg13g2_buf_8 + PLACED ( 20160 999180 ) N ;
    - clk_leaf_near sg13g2_buf_8 + PLACED ( 100320 999180 ) N ;
    - clk_leaf_far sg13g2_buf_1 + PLACED ( 100320 1002960 ) N ;
    - u_flagger.flag_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 120000 999180 ) N ;
    - u_flagger.flag_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 120000 1002960 ) N ;
    - u_flagger.flag_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 120000 1006740 ) N ;
    - u_flagger.flag_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 120000 1010520 ) N ;
    - u_flagger.flag_reg_4 sg13g2_sdfrbpq_1 + PLACED ( 120000 1014300 ) N ;
    - u_flagger.flag_reg_5 sg13g2_sdfrbpq_1 + PLACED ( 120000 1018080 ) N ;
    - u_flagger.flag_reg_6 sg13g2_sdfrbpq_1 + PLACED ( 120000 1021860 ) N ;
    - u_flagger.u_state_ram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 200160 1200060 ) N ;
    - u_median.far_reg sg13g2_sdfrbpq_1 + PLACED ( 1900320 101220 ) N ;
    - u_regs.u_register_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1000320 1905120 ) N ;
    - u_regs.word_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 1000320 1897560 ) N ;
    - u_regs.word_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 1000320 1893780 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 330 100 )
        + PLACED ( 0 1000000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -330 ) ( 100 0 )
        + PLACED ( 1000000 2000000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK ;
    - clk_trunk ( clk_root X ) ( clk_leaf_near A ) ( clk_leaf_far A ) + USE CLOCK ;
    - clk_near ( clk_leaf_near X ) ( u_flagger.flag_reg_0 CLK ) ( u_flagger.flag_reg_1 CLK ) ( u_flagger.flag_reg_2 CLK ) ( u_flagger.flag_reg_3 CLK ) ( u_flagger.flag_reg_4 CLK ) ( u_flagger.flag_reg_5 CLK ) ( u_flagger.flag_reg_6 CLK ) ( u_flagger.u_state_ram.u_macro A_CLK ) + USE CLOCK ;
    - clk_far ( clk_leaf_far X ) ( u_flagger.u_state_ram.u_macro B_CLK ) ( u_median.far_reg CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_regs.u_register_gate.u_cell CLK ) + USE CLOCK ;
    - hclk_gated ( u_regs.word_reg_0 CLK ) ( u_flagger.u_state_ram.u_macro A_BIST_CLK ) ( u_regs.word_reg_1 CLK ) ( u_regs.u_register_gate.u_cell GCLK ) + USE CLOCK ;
END NETS
END DESIGN
