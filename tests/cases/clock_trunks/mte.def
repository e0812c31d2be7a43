# Two trunk nets break the rule: clknet_0 runs on Metal3 and clknet_west on Metal4 at single width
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
COMPONENTS 7 ;
    - clkbuf_root sg13g2_buf_16 + PLACED ( 100000 100000 ) N ;
    - clkbuf_west sg13g2_buf_16 + PLACED ( 20000 100000 ) N ;
    - clkbuf_east sg13g2_buf_16 + PLACED ( 180000 100000 ) N ;
    - clkbuf_west_leaf sg13g2_buf_8 + PLACED ( 20000 140000 ) N ;
    - flop_west sg13g2_sdfrbpq_1 + PLACED ( 20000 120000 ) N ;
    - flop_east sg13g2_sdfrbpq_1 + PLACED ( 180000 120000 ) N ;
    - flop_ring sg13g2_sdfrbpq_1 + PLACED ( 180000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 0 100000 ) ( 100000 * ) ;
    - clknet_0 ( clkbuf_root X ) ( clkbuf_west A ) ( clkbuf_east A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 20000 100000 ) ( 180000 * ) ;
    - clknet_west ( clkbuf_west X ) ( clkbuf_west_leaf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 TAPER ( 20000 100000 ) ( * 140000 ) ;
    - clkleaf_west ( clkbuf_west_leaf X ) ( flop_west CLK ) + USE CLOCK
      + ROUTED Metal2 ( 20000 140000 ) ( * 120000 ) ;
    - clkleaf_east ( clkbuf_east X ) ( flop_east CLK ) + USE CLOCK
      + ROUTED Metal2 ( 180000 100000 ) ( * 120000 ) ;
    - clk_ring ( PIN clk_ring ) ( flop_ring CLK ) + USE CLOCK
      + ROUTED Metal2 ( 200000 20000 ) ( 180000 * ) ;
END NETS
END DESIGN
