# Start of the count case: 20 standard cells, one of them banned
VERSION 5.8 ;
DESIGN bragg ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 21 ;
    - cell0 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - cell1 sg13g2_inv_1 + PLACED ( 2000 0 ) N ;
    - cell2 sg13g2_inv_1 + PLACED ( 4000 0 ) N ;
    - cell3 sg13g2_inv_1 + PLACED ( 6000 0 ) N ;
    - cell4 sg13g2_inv_1 + PLACED ( 8000 0 ) N ;
    - cell5 sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
    - cell6 sg13g2_inv_1 + PLACED ( 12000 0 ) N ;
    - cell7 sg13g2_inv_1 + PLACED ( 14000 0 ) N ;
    - cell8 sg13g2_inv_1 + PLACED ( 16000 0 ) N ;
    - cell9 sg13g2_inv_1 + PLACED ( 18000 0 ) N ;
    - cell10 sg13g2_inv_1 + PLACED ( 20000 0 ) N ;
    - cell11 sg13g2_inv_1 + PLACED ( 22000 0 ) N ;
    - cell12 sg13g2_inv_1 + PLACED ( 24000 0 ) N ;
    - cell13 sg13g2_inv_1 + PLACED ( 26000 0 ) N ;
    - cell14 sg13g2_inv_1 + PLACED ( 28000 0 ) N ;
    - cell15 sg13g2_inv_1 + PLACED ( 30000 0 ) N ;
    - cell16 sg13g2_inv_1 + PLACED ( 32000 0 ) N ;
    - cell17 sg13g2_inv_1 + PLACED ( 34000 0 ) N ;
    - cell18 sg13g2_inv_1 + PLACED ( 36000 0 ) N ;
    - gate sg13g2_nand4_1 + PLACED ( 40000 0 ) N ;
    - sram RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 60000 0 ) N ;
END COMPONENTS
END DESIGN
