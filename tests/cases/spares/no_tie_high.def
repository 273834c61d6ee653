VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smu_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 24 ;
    - spare_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1000 1000 ) N ;
    - spare_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 2000 1000 ) N ;
    - spare_0_nor2_1_0 sg13g2_nor2_1 + PLACED ( 3000 1000 ) N ;
    - spare_0_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 4000 1000 ) N ;
    - spare_0_xor2_1_0 sg13g2_xor2_1 + PLACED ( 5000 1000 ) N ;
    - spare_0_inv_1_0 sg13g2_inv_1 + PLACED ( 6000 1000 ) N ;
    - spare_0_inv_4_0 sg13g2_inv_4 + PLACED ( 7000 1000 ) N ;
    - spare_0_buf_2_0 sg13g2_buf_2 + PLACED ( 8000 1000 ) N ;
    - spare_0_buf_8_0 sg13g2_buf_8 + PLACED ( 9000 1000 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 10000 1000 ) N ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 11000 1000 ) N ;
    - spare_0_tie_high sg13g2_tiehi + PLACED ( 12000 1000 ) N ;
    - spare_1_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1000 50000 ) N ;
    - spare_1_nand2_1_0 sg13g2_nand2_1 + PLACED ( 2000 50000 ) N ;
    - spare_1_nor2_1_0 sg13g2_nor2_1 + PLACED ( 3000 50000 ) N ;
    - spare_1_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 4000 50000 ) N ;
    - spare_1_xor2_1_0 sg13g2_xor2_1 + PLACED ( 5000 50000 ) N ;
    - spare_1_inv_1_0 sg13g2_inv_1 + PLACED ( 6000 50000 ) N ;
    - spare_1_inv_4_0 sg13g2_inv_4 + PLACED ( 7000 50000 ) N ;
    - spare_1_buf_2_0 sg13g2_buf_2 + PLACED ( 8000 50000 ) N ;
    - spare_1_buf_8_0 sg13g2_buf_8 + PLACED ( 9000 50000 ) N ;
    - spare_1_tie_0 sg13g2_tielo + PLACED ( 10000 50000 ) N ;
    - spare_1_tie_1 sg13g2_tielo + PLACED ( 11000 50000 ) N ;
    - u_logic sg13g2_nand2_1 + PLACED ( 50000 50000 ) N ;
END COMPONENTS
END DESIGN
