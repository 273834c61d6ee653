VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2380000 471240 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 4936 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 FS DO 4936 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 5280 457380 FS DO 4936 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 5280 461160 N DO 4936 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_entry_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 15280 327970 ) N ;
    - u_left_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 738110 273600 ) FS ;
    - u_right_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1542590 273600 ) N ;
    - kw_valid_q sg13g2_dfrbpq_1 + PLACED ( 700000 300000 ) N ;
    - lbc_scan_q sg13g2_sdfrbpq_1 + PLACED ( 100000 11340 ) FS ;
    - res_valid_reg sg13g2_sdfrbpq_1 + PLACED ( 120000 11340 ) FS ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -1000 ) ( 1100 1000 )
        + FIXED ( 1200000 235000 ) N ;
    - kw_valid + NET kw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2379640 214560 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2379640 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2379640 30000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2379640 40000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lbc_scan_q SCD ) ;
    - lbc_scan_q_out ( lbc_scan_q Q ) ( res_valid_reg SCD ) ;
    - res_valid ( PIN res_valid ) ( res_valid_reg Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
END NETS
END DESIGN
