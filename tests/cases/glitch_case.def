VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glitch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 34020 ) ;
NONDEFAULTRULES 2 ;
    - sensitive_space
      + LAYER Metal1 WIDTH 160 SPACING 360
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
    - narrow_space
      + LAYER Metal1 WIDTH 160 SPACING 360
      + LAYER Metal2 WIDTH 200 SPACING 320
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640 SPACING 3280
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - clk_buf_a sg13g2_buf_2 + PLACED ( 4800 3780 ) N ;
    - clk_buf_b sg13g2_buf_2 + PLACED ( 4800 11340 ) N ;
    - rst_buf sg13g2_buf_4 + PLACED ( 4800 18900 ) N ;
    - noise_buf sg13g2_buf_1 + PLACED ( 4800 26460 ) N ;
    - f1 sg13g2_dfrbp_1 + PLACED ( 40320 3780 ) N ;
    - f2 sg13g2_dfrbp_1 + PLACED ( 40320 11340 ) N ;
    - noise_load sg13g2_buf_1 + PLACED ( 40320 26460 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 8400 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 20520 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 2400 ) N ;
    - noise_in + NET noise_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 28080 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 59900 13440 ) N ;
    - noise_out + NET noise_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 59900 28080 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clk_buf_a A ) ( clk_buf_b A ) + USE CLOCK
      + ROUTED Metal3 ( 100 8400 ) ( 5280 * )
      NEW Metal2 ( 5280 5400 ) ( * 12960 ) ;
    - clk_a ( clk_buf_a X ) ( f1 CLK ) + USE CLOCK + NONDEFAULTRULE sensitive_space
      + ROUTED Metal3 ( 6720 5400 ) ( 40800 * )
      NEW Metal2 ( 40800 5400 ) ( * 5880 ) ;
    - clk_b ( clk_buf_b X ) ( f2 CLK ) + USE CLOCK + NONDEFAULTRULE narrow_space
      + ROUTED Metal3 ( 6720 12960 ) ( 40800 * )
      NEW Metal2 ( 40800 12960 ) ( * 13440 ) ;
    - noise ( noise_buf X ) ( noise_load A )
      + ROUTED Metal3 ( 6240 28080 ) ( 40800 * ) ;
    - rst_n ( PIN rst_n ) ( rst_buf A )
      + ROUTED Metal3 ( 100 20520 ) ( 5280 * ) ;
    - rst_local ( rst_buf X ) ( f1 RESET_B ) ( f2 RESET_B )
      + ROUTED Metal3 ( 8160 20520 ) ( 44160 * )
      NEW Metal2 ( 44160 5400 ) ( * 20520 ) ;
    - din ( PIN din ) ( f1 D )
      + ROUTED Metal3 ( 100 2400 ) ( 41280 * )
      NEW Metal2 ( 41280 2400 ) ( * 5400 ) ;
    - data ( f1 Q ) ( f2 D )
      + ROUTED Metal2 ( 53280 5400 ) ( * 12960 )
      NEW Metal3 ( 41280 12960 ) ( 53280 * ) ;
    - dout ( f2 Q ) ( PIN dout )
      + ROUTED Metal3 ( 53280 13440 ) ( 59900 * ) ;
    - noise_in ( PIN noise_in ) ( noise_buf A )
      + ROUTED Metal3 ( 100 28080 ) ( 4800 * ) ;
    - noise_out ( noise_load X ) ( PIN noise_out )
      + ROUTED Metal3 ( 41760 28080 ) ( 59900 * ) ;
END NETS
END DESIGN
