VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 104 ;
    - cell0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - cell1 sg13g2_nand2_1 + PLACED ( 1000 0 ) N ;
    - cell2 sg13g2_nand2_1 + PLACED ( 2000 0 ) N ;
    - cell3 sg13g2_nand2_1 + PLACED ( 3000 0 ) N ;
    - cell4 sg13g2_nand2_1 + PLACED ( 4000 0 ) N ;
    - cell5 sg13g2_nand2_1 + PLACED ( 5000 0 ) N ;
    - cell6 sg13g2_nand2_1 + PLACED ( 6000 0 ) N ;
    - cell7 sg13g2_nand2_1 + PLACED ( 7000 0 ) N ;
    - cell8 sg13g2_nand2_1 + PLACED ( 8000 0 ) N ;
    - cell9 sg13g2_nand2_1 + PLACED ( 9000 0 ) N ;
    - cell10 sg13g2_nand2_1 + PLACED ( 10000 0 ) N ;
    - cell11 sg13g2_nand2_1 + PLACED ( 11000 0 ) N ;
    - cell12 sg13g2_nand2_1 + PLACED ( 12000 0 ) N ;
    - cell13 sg13g2_nand2_1 + PLACED ( 13000 0 ) N ;
    - cell14 sg13g2_nand2_1 + PLACED ( 14000 0 ) N ;
    - cell15 sg13g2_nand2_1 + PLACED ( 15000 0 ) N ;
    - cell16 sg13g2_nand2_1 + PLACED ( 16000 0 ) N ;
    - cell17 sg13g2_nand2_1 + PLACED ( 17000 0 ) N ;
    - cell18 sg13g2_nand2_1 + PLACED ( 18000 0 ) N ;
    - cell19 sg13g2_nand2_1 + PLACED ( 19000 0 ) N ;
    - cell20 sg13g2_nand2_1 + PLACED ( 20000 0 ) N ;
    - cell21 sg13g2_nand2_1 + PLACED ( 21000 0 ) N ;
    - cell22 sg13g2_nand2_1 + PLACED ( 22000 0 ) N ;
    - cell23 sg13g2_nand2_1 + PLACED ( 23000 0 ) N ;
    - cell24 sg13g2_nand2_1 + PLACED ( 24000 0 ) N ;
    - cell25 sg13g2_nand2_1 + PLACED ( 25000 0 ) N ;
    - cell26 sg13g2_nand2_1 + PLACED ( 26000 0 ) N ;
    - cell27 sg13g2_nand2_1 + PLACED ( 27000 0 ) N ;
    - cell28 sg13g2_nand2_1 + PLACED ( 28000 0 ) N ;
    - cell29 sg13g2_nand2_1 + PLACED ( 29000 0 ) N ;
    - cell30 sg13g2_nand2_1 + PLACED ( 30000 0 ) N ;
    - cell31 sg13g2_nand2_1 + PLACED ( 31000 0 ) N ;
    - cell32 sg13g2_nand2_1 + PLACED ( 32000 0 ) N ;
    - cell33 sg13g2_nand2_1 + PLACED ( 33000 0 ) N ;
    - cell34 sg13g2_nand2_1 + PLACED ( 34000 0 ) N ;
    - cell35 sg13g2_nand2_1 + PLACED ( 35000 0 ) N ;
    - cell36 sg13g2_nand2_1 + PLACED ( 36000 0 ) N ;
    - cell37 sg13g2_nand2_1 + PLACED ( 37000 0 ) N ;
    - cell38 sg13g2_nand2_1 + PLACED ( 38000 0 ) N ;
    - cell39 sg13g2_nand2_1 + PLACED ( 39000 0 ) N ;
    - cell40 sg13g2_nand2_1 + PLACED ( 40000 0 ) N ;
    - cell41 sg13g2_nand2_1 + PLACED ( 41000 0 ) N ;
    - cell42 sg13g2_nand2_1 + PLACED ( 42000 0 ) N ;
    - cell43 sg13g2_nand2_1 + PLACED ( 43000 0 ) N ;
    - cell44 sg13g2_nand2_1 + PLACED ( 44000 0 ) N ;
    - cell45 sg13g2_nand2_1 + PLACED ( 45000 0 ) N ;
    - cell46 sg13g2_nand2_1 + PLACED ( 46000 0 ) N ;
    - cell47 sg13g2_nand2_1 + PLACED ( 47000 0 ) N ;
    - cell48 sg13g2_nand2_1 + PLACED ( 48000 0 ) N ;
    - cell49 sg13g2_nand2_1 + PLACED ( 49000 0 ) N ;
    - cell50 sg13g2_nand2_1 + PLACED ( 50000 0 ) N ;
    - cell51 sg13g2_nand2_1 + PLACED ( 51000 0 ) N ;
    - cell52 sg13g2_nand2_1 + PLACED ( 52000 0 ) N ;
    - cell53 sg13g2_nand2_1 + PLACED ( 53000 0 ) N ;
    - cell54 sg13g2_nand2_1 + PLACED ( 54000 0 ) N ;
    - cell55 sg13g2_nand2_1 + PLACED ( 55000 0 ) N ;
    - cell56 sg13g2_nand2_1 + PLACED ( 56000 0 ) N ;
    - cell57 sg13g2_nand2_1 + PLACED ( 57000 0 ) N ;
    - cell58 sg13g2_nand2_1 + PLACED ( 58000 0 ) N ;
    - cell59 sg13g2_nand2_1 + PLACED ( 59000 0 ) N ;
    - cell60 sg13g2_nand2_1 + PLACED ( 60000 0 ) N ;
    - cell61 sg13g2_nand2_1 + PLACED ( 61000 0 ) N ;
    - cell62 sg13g2_nand2_1 + PLACED ( 62000 0 ) N ;
    - cell63 sg13g2_nand2_1 + PLACED ( 63000 0 ) N ;
    - cell64 sg13g2_nand2_1 + PLACED ( 64000 0 ) N ;
    - cell65 sg13g2_nand2_1 + PLACED ( 65000 0 ) N ;
    - cell66 sg13g2_nand2_1 + PLACED ( 66000 0 ) N ;
    - cell67 sg13g2_nand2_1 + PLACED ( 67000 0 ) N ;
    - cell68 sg13g2_nand2_1 + PLACED ( 68000 0 ) N ;
    - cell69 sg13g2_nand2_1 + PLACED ( 69000 0 ) N ;
    - cell70 sg13g2_nand2_1 + PLACED ( 70000 0 ) N ;
    - cell71 sg13g2_nand2_1 + PLACED ( 71000 0 ) N ;
    - cell72 sg13g2_nand2_1 + PLACED ( 72000 0 ) N ;
    - cell73 sg13g2_nand2_1 + PLACED ( 73000 0 ) N ;
    - cell74 sg13g2_nand2_1 + PLACED ( 74000 0 ) N ;
    - cell75 sg13g2_nand2_1 + PLACED ( 75000 0 ) N ;
    - cell76 sg13g2_nand2_1 + PLACED ( 76000 0 ) N ;
    - cell77 sg13g2_nand2_1 + PLACED ( 77000 0 ) N ;
    - cell78 sg13g2_nand2_1 + PLACED ( 78000 0 ) N ;
    - cell79 sg13g2_nand2_1 + PLACED ( 79000 0 ) N ;
    - cell80 sg13g2_nand2_1 + PLACED ( 80000 0 ) N ;
    - cell81 sg13g2_nand2_1 + PLACED ( 81000 0 ) N ;
    - cell82 sg13g2_nand2_1 + PLACED ( 82000 0 ) N ;
    - cell83 sg13g2_nand2_1 + PLACED ( 83000 0 ) N ;
    - cell84 sg13g2_nand2_1 + PLACED ( 84000 0 ) N ;
    - cell85 sg13g2_nand2_1 + PLACED ( 85000 0 ) N ;
    - cell86 sg13g2_nand2_1 + PLACED ( 86000 0 ) N ;
    - cell87 sg13g2_nand2_1 + PLACED ( 87000 0 ) N ;
    - cell88 sg13g2_nand2_1 + PLACED ( 88000 0 ) N ;
    - cell89 sg13g2_nand2_1 + PLACED ( 89000 0 ) N ;
    - cell90 sg13g2_nand2_1 + PLACED ( 90000 0 ) N ;
    - cell91 sg13g2_nand2_1 + PLACED ( 91000 0 ) N ;
    - cell92 sg13g2_nand2_1 + PLACED ( 92000 0 ) N ;
    - cell93 sg13g2_nand2_1 + PLACED ( 93000 0 ) N ;
    - cell94 sg13g2_nand2_1 + PLACED ( 94000 0 ) N ;
    - cell95 sg13g2_nand2_1 + PLACED ( 95000 0 ) N ;
    - cell96 sg13g2_nand2_1 + PLACED ( 96000 0 ) N ;
    - cell97 sg13g2_nand2_1 + PLACED ( 97000 0 ) N ;
    - cell98 sg13g2_nand2_1 + PLACED ( 98000 0 ) N ;
    - cell99 sg13g2_nand2_1 + PLACED ( 99000 0 ) N ;
    - fill0 sg13g2_fill_2 + PLACED ( 0 3780 ) N ;
    - fill1 sg13g2_fill_2 + PLACED ( 1000 3780 ) N ;
    - fill2 sg13g2_fill_2 + PLACED ( 2000 3780 ) N ;
    - memory RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 10000 ) N ;
END COMPONENTS
END DESIGN
