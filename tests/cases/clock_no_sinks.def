VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_no_sinks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_1 CoreSite 4800 3780 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- root sg13g2_buf_4 + PLACED ( 4800 3780 ) N ;
- flop sg13g2_dfrbpq_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
PINS 4 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- clk_sample + NET clk_sample + DIRECTION INPUT + USE SIGNAL ;
- clk_out + NET clk_out + DIRECTION INPUT + USE SIGNAL ;
- clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- clk_core ( PIN clk_core ) ( root A ) ;
- core_tree ( root X ) ( flop CLK ) ;
- clk_sample ( PIN clk_sample ) ;
- clk_out ( PIN clk_out ) ;
- clk_reg ( PIN clk_reg ) ;
END NETS
END DESIGN
