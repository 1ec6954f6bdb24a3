VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bragg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2370720 1481760 ) ;
ROW ROW_0 CoreSite 12000 11340 N DO 4889 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 12000 15120 FS DO 4889 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 12000 1466640 FS DO 4889 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via_m5_tm1 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 750 420 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 12 ;
    - u_spec0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 12000 1133960 ) N ;
    - u_spec1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 532320 1133960 ) N ;
    - u_spec2.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1052640 1133960 ) N ;
    - u_hold2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1574240 1279080 ) N ;
    - u_cos.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 12000 610760 ) FS ;
    - u_hold0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 685920 538200 ) FS ;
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
        + LAYER TopMetal1 ( -1800 -729540 ) ( 1800 729540 )
        + FIXED ( 33200 740880 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 800000 ) N ;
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
    - VDD ( PIN VDD ) + ROUTED TopMetal1 3600 + SHAPE STRIPE ( 33200 11340 ) ( 33200 1470420 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_last CLK ) + USE CLOCK
      + ROUTED Metal3 ( 500 800000 ) ( 101000 800000 ) Via2_XY
      NEW Metal2 ( 101000 800000 ) Via1_YY
      NEW Metal1 ( 101000 801000 ) ( 121000 801000 ) ;
    - scan_en ( PIN scan_en ) ( chain_first SCE ) ( chain_last SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - first_q ( chain_first Q ) ( chain_last SCD ) ( load_gate A ) + USE SIGNAL
      + ROUTED Metal1 ( 102000 802000 ) Via1_YY ( 102000 803000 ) Via2_XY ( 122000 803000 )
      NEW Metal2 ( 141000 802000 ) RECT ( -100 45 100 565 ) ;
    - scan_out[0] ( chain_last Q ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED Metal1 ( 123000 802000 ) Via1_YY Via2_XY Via3_XY Via4_XY via_m5_tm1 ( 123000 246540 )
      NEW TopMetal1 ( 123000 246540 ) via_m5_tm1 Via4_XY ( 2370220 246540 ) Via3_XY Via2_XY ;
END NETS
END DESIGN
