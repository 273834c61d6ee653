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
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5280 11340 ) ( 2374560 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5280 461160 ) ( 2374560 461160 )
      NEW Metal5 2000 + SHAPE STRIPE ( 15280 357970 ) ( 718110 357970 )
      NEW Metal5 2000 + SHAPE STRIPE ( 15280 427970 ) ( 718110 427970 )
      NEW Metal5 2000 + SHAPE STRIPE ( 738110 373600 ) ( 1522590 373600 )
      NEW Metal5 2000 + SHAPE STRIPE ( 738110 443600 ) ( 1522590 443600 )
      NEW Metal5 2000 + SHAPE STRIPE ( 1542590 303600 ) ( 2327070 303600 )
      NEW Metal5 2000 + SHAPE STRIPE ( 1542590 373600 ) ( 2327070 373600 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 10780 7340 ) ( 10780 464940 )
      NEW Metal1 0 + SHAPE STRIPE ( 10780 11340 ) via1_2_2200_440_1_5_410_410 ;
    - VSS ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5280 7560 ) ( 2374560 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5280 15120 ) ( 2374560 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5280 457380 ) ( 2374560 457380 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5280 464940 ) ( 2374560 464940 )
      NEW Metal5 2000 + SHAPE STRIPE ( 15280 347970 ) ( 718110 347970 )
      NEW Metal5 2000 + SHAPE STRIPE ( 738110 293600 ) ( 1522590 293600 )
      NEW Metal5 2000 + SHAPE STRIPE ( 1542590 293600 ) ( 2327070 293600 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 30780 7340 ) ( * 464940 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lbc_scan_q SCD ) ;
    - lbc_scan_q_out ( lbc_scan_q Q ) ( res_valid_reg SCD ) ;
    - res_valid ( PIN res_valid ) ( res_valid_reg Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
END NETS
END DESIGN
