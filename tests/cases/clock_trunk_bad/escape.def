VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 200 SPACING 210
  + LAYER Metal3 WIDTH 200 SPACING 210
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 1640 SPACING 1640
  + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES

COMPONENTS 8 ;
- u_root sg13g2_buf_8 + PLACED ( 30000 10000 ) N ;
- u_west sg13g2_buf_8 + PLACED ( 10000 25000 ) N ;
- u_east sg13g2_buf_8 + PLACED ( 55000 25000 ) N ;
- u_leaf_west sg13g2_buf_8 + PLACED ( 10000 32000 ) N ;
- u_leaf_east sg13g2_buf_8 + PLACED ( 55000 32000 ) N ;
- u_flop_west sg13g2_dfrbpq_1 + PLACED ( 20000 32000 ) N ;
- u_flop_east sg13g2_dfrbpq_1 + PLACED ( 65000 32000 ) N ;
- u_gate sg13g2_slgcp_1 + PLACED ( 40000 32000 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 0 ) ( 100 800 ) + FIXED ( 31200 0 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal2 ( 31200 400 ) ( * 840 ) Via2_YX
    NEW Metal3 ( 31200 840 ) Via3_XY
    NEW Metal4 ( 31200 840 ) ( * 5040 ) Via4_YX
    NEW Metal5 ( 31200 5040 ) ( 33120 * )
    NEW Metal4 ( 33120 5040 ) Via4_YX
    NEW Metal4 ( 33120 5040 ) ( * 11760 )
    NEW Metal3 ( 33120 11760 ) Via3_XY
    NEW Metal3 ( 33120 11760 ) ( 31200 * )
    NEW Metal2 ( 31200 11760 ) Via2_YX
    NEW Metal1 ( 31200 11760 ) Via1_XY ;
- clk_root ( u_root X ) ( u_west A ) ( u_east A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal1 ( 35400 12180 ) Via1_XY
    NEW Metal2 ( 35400 12180 ) Via2_YX
    NEW Metal3 ( 35400 12180 ) Via3_XY
    NEW Metal4 ( 35400 12180 ) ( * 20160 ) Via4_YX
    NEW Metal5 ( 35400 20160 ) ( 56400 * )
    NEW Metal5 TAPER ( 11280 20160 ) ( 35400 * )
    NEW Metal4 ( 11280 20160 ) Via4_YX
    NEW Metal4 ( 11280 20160 ) ( * 26760 )
    NEW Metal3 ( 11280 26760 ) Via3_XY
    NEW Metal2 ( 11280 26760 ) Via2_YX
    NEW Metal1 ( 11280 26760 ) Via1_XY
    NEW Metal4 ( 56400 20160 ) Via4_YX
    NEW Metal4 ( 56400 20160 ) ( * 26760 )
    NEW Metal3 ( 56400 26760 ) Via3_XY
    NEW Metal2 ( 56400 26760 ) Via2_YX
    NEW Metal1 ( 56400 26760 ) Via1_XY ;
- clk_west ( u_west X ) ( u_leaf_west A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal1 ( 15400 26760 ) Via1_XY
    NEW Metal2 ( 15400 26760 ) ( * 33600 ) Via2_YX
    NEW Metal3 ( 15400 33600 ) ( 11280 * )
    NEW Metal2 ( 11280 33600 ) Via2_YX
    NEW Metal1 ( 11280 33600 ) Via1_XY ;
- clk_east ( u_east X ) ( u_leaf_east A ) + USE CLOCK + NONDEFAULTRULE clock_trunk ;
- clk_leaf_west ( u_leaf_west X ) ( u_flop_west CLK ) + USE CLOCK ;
- clk_leaf_east ( u_leaf_east X ) ( u_flop_east CLK ) ( u_gate CLK ) + USE CLOCK ;
END NETS

END DESIGN
