VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hawkfish_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1800000 ) ;
COMPONENTS 2 ;
    - gen_slice[0].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 140160 1500000 ) FS ;
    - gen_slice[0].u_slice.u_input.u_rate_buffer.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 900003 600000 ) W ;
END COMPONENTS
PINS 2 ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1999900 900000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000000 1799900 ) N ;
END PINS
NETS 2 ;
    - link_valid ( PIN link_valid ) + USE SIGNAL
      + ROUTED TopMetal2 ( 1999900 900000 ) ( 1900000 * ) ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
END NETS
END DESIGN
