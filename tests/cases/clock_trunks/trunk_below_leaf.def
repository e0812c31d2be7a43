# One trunk net hangs below a leaf net: clknet_0 drives a flop and a buffer, so it is a leaf, and clknet_east below it drives only a buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - clkbuf_root sg13g2_buf_16 + PLACED ( 100000 100000 ) N ;
    - clkbuf_east sg13g2_buf_16 + PLACED ( 180000 100000 ) N ;
    - clkbuf_east_branch sg13g2_buf_8 + PLACED ( 180000 140000 ) N ;
    - clkbuf_east_leaf sg13g2_buf_8 + PLACED ( 180000 160000 ) N ;
    - flop_root sg13g2_sdfrbpq_1 + PLACED ( 120000 100000 ) N ;
    - flop_east sg13g2_sdfrbpq_1 + PLACED ( 180000 120000 ) N ;
    - flop_leaf sg13g2_sdfrbpq_1 + PLACED ( 180000 180000 ) N ;
    - flop_ring sg13g2_sdfrbpq_1 + PLACED ( 180000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 0 100000 ) ( 100000 * ) ;
    - clknet_0 ( clkbuf_root X ) ( clkbuf_east A ) ( flop_root CLK ) + USE CLOCK
      + ROUTED Metal2 ( 100000 100000 ) ( 180000 * ) ;
    - clknet_east ( clkbuf_east X ) ( clkbuf_east_branch A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 180000 100000 ) ( * 140000 ) ;
    - clknet_branch ( clkbuf_east_branch X ) ( clkbuf_east_leaf A ) ( flop_east CLK ) + USE CLOCK
      + ROUTED Metal2 ( 180000 140000 ) ( * 160000 ) ;
    - clkleaf_east ( clkbuf_east_leaf X ) ( flop_leaf CLK ) + USE CLOCK
      + ROUTED Metal2 ( 180000 160000 ) ( * 180000 ) ;
    - clk_ring ( PIN clk_ring ) ( flop_ring CLK ) + USE CLOCK
      + ROUTED Metal2 ( 200000 20000 ) ( 180000 * ) ;
END NETS
END DESIGN
