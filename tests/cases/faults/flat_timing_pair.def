VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eqp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 240000 ) ;
COMPONENTS 4 ;
- root sg13g2_buf_8 + PLACED ( 20000 120000 ) N ;
- launch sg13g2_dfrbpq_1 + PLACED ( 40000 140000 ) N ;
- chain sg13g2_buf_1 + PLACED ( 200000 140000 ) N ;
- capture sg13g2_dfrbpq_1 + PLACED ( 360000 140000 ) N ;
END COMPONENTS
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -100 -500 ) ( 100 500 )
  + PLACED ( 0 120000 ) E ;
END PINS
NETS 4 ;
- clk_core ( PIN clk_core ) ( root A ) + USE CLOCK ;
- clk_root ( root X ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
- launch_q ( launch Q ) ( chain A ) ;
- chain_x ( chain X ) ( capture D ) ;
END NETS
END DESIGN
