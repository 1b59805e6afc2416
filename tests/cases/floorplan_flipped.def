VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN batiste_fmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 1320000 ) ;
ROW ROW_0 CoreSite 24960 26460 N DO 4271 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 24960 1289700 FS DO 4271 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_prefetch.u_sram_pins.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 300000 1070000 ) N + HALO 10000 10000 10000 10000 ;
    - u_prefetch.u_sram_instr.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1100000 1070000 ) FS ;
    - u_capture.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 300000 650000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_replay.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1100000 750000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_formatter.u_sram_0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 25000 190000 ) N + HALO 10000 10000 10000 10000 ;
    - u_formatter.u_sram_1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 230000 290000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_formatter.u_sram_2.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1070000 290000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_formatter.u_sram_3.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1290000 190000 ) N + HALO 10000 10000 10000 10000 ;
    - fill_q_0 sg13g2_dfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
END COMPONENTS
PINS 2 ;
    - vec_clk + NET vec_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 0 ) ( 100 300 ) + PLACED ( 1050000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1000000 600000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 600000 ) ( 2100000 600000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
