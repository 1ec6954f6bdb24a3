VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bragg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2370720 1481760 ) ;
ROW ROW_0 CoreSite 12000 11340 N DO 4889 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 12000 15120 FS DO 4889 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 12000 1466640 FS DO 4889 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_spec0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 12000 1133960 ) N ;
    - u_spec1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 532320 1133960 ) N ;
    - u_spec2.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1052640 1133960 ) N ;
    - u_hold2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 1279080 ) N ;
    - u_cos.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 12000 610760 ) FS ;
    - u_hold0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 685920 538200 ) E ;
    - u_hold1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 538200 ) FS ;
    - u_pat0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 685920 11340 ) FS ;
    - u_pat1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 11340 ) FS ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 100320 800100 ) N ;
    - chain_last sg13g2_sdfrbpq_1 + PLACED ( 120480 800100 ) N ;
    - load_gate sg13g2_nand2_1 + PLACED ( 140160 800100 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -729760 ) ( 1000 729760 )
        + FIXED ( 600000 740880 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 900000 1481260 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1092840 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1120140 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2370220 246540 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 600000 11340 ) ( 600000 1470420 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SCE ) ( chain_last SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - first_q ( chain_first Q ) ( chain_last SCD ) ( load_gate A ) + USE SIGNAL ;
    - scan_out[0] ( chain_last Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
