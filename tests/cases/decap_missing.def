VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_missing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 300000 ) ;
ROW ROW_1 CoreSite 20160 26460 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 30240 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 34020 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 37800 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 41580 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 45360 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 49140 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 52920 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 56700 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 60480 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 64260 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20160 68040 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20160 71820 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20160 75600 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20160 79380 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20160 83160 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20160 86940 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20160 90720 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20160 94500 FS DO 1600 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20160 98280 N DO 1600 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 130000 ) N ;
    - u_trunk sg13g2_buf_16 + PLACED ( 200160 41580 ) FS ;
    - u_mux sg13g2_mux2_2 + PLACED ( 300000 49140 ) FS ;
    - clkbuf_leaf sg13g2_buf_4 + PLACED ( 400320 60480 ) N ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 420000 60480 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_trunk A ) + USE CLOCK ;
    - trunk ( u_trunk X ) ( u_mux A0 ) + NONDEFAULTRULE clock_trunk ;
    - clk_mux ( u_mux X ) ( clkbuf_leaf A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_leaf X ) ( u_flop CLK ) ( u_sram A_CLK ) + USE CLOCK ;
END NETS
END DESIGN
