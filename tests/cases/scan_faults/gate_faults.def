# Scan outputs through the AND with test_mode and through wrong gates

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bragg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2370720 1481760 ) ;
ROW ROW_0 CoreSite 12000 11340 N DO 4889 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 12000 15120 FS DO 4889 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 12000 1466640 FS DO 4889 BY 1 STEP 480 0 ;
COMPONENTS 40 ;
    - u_spec0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 12000 1133960 ) N ;
    - u_spec1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 532320 1133960 ) N ;
    - u_spec2.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1052640 1133960 ) N ;
    - u_hold2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 1279080 ) N ;
    - u_cos.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 12000 610760 ) FS ;
    - u_hold0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 609120 538200 ) FS ;
    - u_hold1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 538200 ) FS ;
    - u_pat0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 685920 11340 ) FS ;
    - u_pat1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 11340 ) FS ;
    - test_mode_input sg13g2_buf_1 + PLACED ( 100320 800100 ) N ;
    - chain_0_reg sg13g2_sdfrbpq_1 + PLACED ( 109920 800100 ) N ;
    - chain_1_reg sg13g2_sdfrbpq_1 + PLACED ( 119520 800100 ) N ;
    - chain_2_reg sg13g2_sdfrbpq_1 + PLACED ( 129120 800100 ) N ;
    - chain_3_reg sg13g2_sdfrbpq_1 + PLACED ( 138720 800100 ) N ;
    - chain_4_reg sg13g2_sdfrbpq_1 + PLACED ( 148320 800100 ) N ;
    - chain_5_reg sg13g2_sdfrbpq_1 + PLACED ( 157920 800100 ) N ;
    - chain_6_reg sg13g2_sdfrbpq_1 + PLACED ( 167520 800100 ) N ;
    - chain_7a_reg sg13g2_sdfrbpq_1 + PLACED ( 177120 800100 ) N ;
    - chain_7_reg sg13g2_sdfrbpq_1 + PLACED ( 186720 800100 ) N ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 196320 800100 ) N ;
    - scan_out_buffer_0 sg13g2_buf_1 + PLACED ( 205920 800100 ) N ;
    - scan_out_gate_1 sg13g2_and2_1 + PLACED ( 215520 800100 ) N ;
    - scan_out_buffer_1 sg13g2_buf_1 + PLACED ( 225120 800100 ) N ;
    - test_mode_inverter sg13g2_inv_1 + PLACED ( 234720 800100 ) N ;
    - scan_out_gate_2 sg13g2_and2_1 + PLACED ( 244320 800100 ) N ;
    - scan_out_buffer_2 sg13g2_buf_1 + PLACED ( 253920 800100 ) N ;
    - scan_out_gate_3 sg13g2_or2_1 + PLACED ( 263520 800100 ) N ;
    - scan_out_buffer_3 sg13g2_buf_1 + PLACED ( 273120 800100 ) N ;
    - scan_out_repeater_4 sg13g2_buf_1 + PLACED ( 282720 800100 ) N ;
    - scan_out_buffer_4 sg13g2_buf_1 + PLACED ( 292320 800100 ) N ;
    - scan_out_gate_5 sg13g2_and2_1 + PLACED ( 301920 800100 ) N ;
    - scan_out_second_gate_5 sg13g2_and2_1 + PLACED ( 311520 800100 ) N ;
    - scan_out_buffer_5 sg13g2_buf_1 + PLACED ( 321120 800100 ) N ;
    - scan_out_inverter_6 sg13g2_inv_1 + PLACED ( 330720 800100 ) N ;
    - scan_out_restore_6 sg13g2_inv_1 + PLACED ( 340320 800100 ) N ;
    - scan_out_gate_6 sg13g2_and2_2 + PLACED ( 349920 800100 ) N ;
    - scan_out_buffer_6 sg13g2_buf_1 + PLACED ( 359520 800100 ) N ;
    - scan_chain_gate_7 sg13g2_and2_1 + PLACED ( 369120 800100 ) N ;
    - scan_out_gate_7 sg13g2_and2_1 + PLACED ( 378720 800100 ) N ;
    - scan_out_buffer_7 sg13g2_buf_1 + PLACED ( 388320 800100 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 800000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 807560 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 815120 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 822680 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 830240 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 837800 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 845360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 852920 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 860480 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 868040 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 875600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 883160 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 250000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 257560 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 265120 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 272680 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 280240 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 287800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 295360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 302920 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 12000 11340 ) ( 2358720 11340 ) + USE POWER ;
END SPECIALNETS
NETS 43 ;
    - clk ( PIN clk ) ( chain_0_reg CLK ) ( chain_1_reg CLK ) ( chain_2_reg CLK ) ( chain_3_reg CLK ) ( chain_4_reg CLK ) ( chain_5_reg CLK ) ( chain_6_reg CLK ) ( chain_7a_reg CLK ) ( chain_7_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( chain_0_reg RESET_B ) ( chain_1_reg RESET_B ) ( chain_2_reg RESET_B ) ( chain_3_reg RESET_B ) ( chain_4_reg RESET_B ) ( chain_5_reg RESET_B ) ( chain_6_reg RESET_B ) ( chain_7a_reg RESET_B ) ( chain_7_reg RESET_B ) ( scan_out_gate_1 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_0_reg SCE ) ( chain_1_reg SCE ) ( chain_2_reg SCE ) ( chain_3_reg SCE ) ( chain_4_reg SCE ) ( chain_5_reg SCE ) ( chain_6_reg SCE ) ( chain_7a_reg SCE ) ( chain_7_reg SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( test_mode_input A ) ( scan_out_second_gate_5 B ) ( scan_out_gate_6 A ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7a_reg SCD ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_reg SCD ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_reg SCD ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_reg SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_reg SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_reg SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_reg SCD ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_reg SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_buffer_7 X ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_buffer_6 X ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_buffer_5 X ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_buffer_4 X ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 X ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 X ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 X ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 X ) + USE SIGNAL ;
    - test_mode_buffered ( test_mode_input X ) ( scan_out_gate_0 B ) ( test_mode_inverter A ) ( scan_out_gate_3 B ) ( scan_out_gate_5 B ) ( scan_chain_gate_7 B ) ( scan_out_gate_7 B ) + USE SIGNAL ;
    - chain_q[0] ( chain_0_reg Q ) ( chain_1_reg D ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - chain_q[7] ( chain_0_reg D ) ( chain_7_reg Q ) ( scan_out_gate_7 A ) + USE SIGNAL ;
    - chain_q[1] ( chain_1_reg Q ) ( chain_2_reg D ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - chain_q[2] ( chain_2_reg Q ) ( chain_3_reg D ) ( scan_out_gate_2 A ) + USE SIGNAL ;
    - chain_q[3] ( chain_3_reg Q ) ( chain_4_reg D ) ( scan_out_gate_3 A ) + USE SIGNAL ;
    - chain_q[4] ( chain_4_reg Q ) ( chain_5_reg D ) ( scan_out_repeater_4 A ) + USE SIGNAL ;
    - chain_q[5] ( chain_5_reg Q ) ( chain_6_reg D ) ( scan_out_gate_5 A ) + USE SIGNAL ;
    - chain_q[6] ( chain_6_reg Q ) ( chain_7a_reg D ) ( scan_out_inverter_6 A ) + USE SIGNAL ;
    - chain_7a_q ( chain_7a_reg Q ) ( chain_7_reg D ) ( scan_chain_gate_7 A ) + USE SIGNAL ;
    - chain_7_gated ( chain_7_reg SCD ) ( scan_chain_gate_7 X ) + USE SIGNAL ;
    - gated[0] ( scan_out_gate_0 X ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - gated[1] ( scan_out_gate_1 X ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - test_mode_n ( test_mode_inverter Y ) ( scan_out_gate_2 B ) + USE SIGNAL ;
    - gated[2] ( scan_out_gate_2 X ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - gated[3] ( scan_out_gate_3 X ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - chain_4_buffered ( scan_out_repeater_4 X ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - chain_5_gated ( scan_out_gate_5 X ) ( scan_out_second_gate_5 A ) + USE SIGNAL ;
    - gated[5] ( scan_out_second_gate_5 X ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - chain_6_n ( scan_out_inverter_6 Y ) ( scan_out_restore_6 A ) + USE SIGNAL ;
    - chain_6_p ( scan_out_restore_6 Y ) ( scan_out_gate_6 B ) + USE SIGNAL ;
    - gated[6] ( scan_out_gate_6 X ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - gated[7] ( scan_out_gate_7 X ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
END NETS
END DESIGN
