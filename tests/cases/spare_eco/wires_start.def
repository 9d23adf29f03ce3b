# Start wires for the wire comparison cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 4 ;
    - clk_leaf ( flop_0 CLK ) ( flop_1 CLK ) ( clkbuf_0 X ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 ( 4800 3780 ) ( * 11340 )
      NEW Metal3 ( 4800 11340 ) ( 19200 * )
      NEW Metal2 ( 19200 11340 ) ( * 15120 )
      NEW Metal1 ( 4800 3780 ) Via1_YY
      NEW Metal2 ( 19200 11340 ) Via2_YX ;
    - eco_net ( gate_1 A ) ( gate_0 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 9600 18900 ) ( * 22680 )
      NEW Metal1 ( 9600 22680 ) Via1_XY ;
    - data_0 ( gate_2 B ) ( gate_1 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 14400 22680 ) ( * 26460 )
      NEW Metal1 ( 14400 26460 ) Via1_XY ;
    - clk_fixed ( flop_2 CLK ) ( clkbuf_1 X ) + USE CLOCK
      + FIXED Metal4 ( 28800 3780 ) ( * 30240 )
      NEW Metal3 ( 28800 30240 ) Via3_XY ;
END NETS
END DESIGN
