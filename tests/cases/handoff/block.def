# Hand-off check case: layout of the two-flop block
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bragg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 25000 ) ;
COMPONENTS 4 ;
    - u_core.flop\[0\] sg13g2_dfrbpq_1 + PLACED ( 12000 3780 ) N ;
    - u_core.flop\[1\] sg13g2_dfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - u_core.invert sg13g2_inv_1 + PLACED ( 8000 3780 ) N ;
    - u_core.tie sg13g2_tielo + PLACED ( 30000 3780 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1800 -11500 ) ( 1800 11500 )
        + FIXED ( 11800 12500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1800 -11500 ) ( 1800 11500 )
        + FIXED ( 26800 12500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 12100 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 8100 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 4100 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 39500 8100 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 39500 4100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 16100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 3780 ) ( 38000 3780 )
      NEW TopMetal1 3600 + SHAPE STRIPE ( 11800 1000 ) ( 11800 24000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 7560 ) ( 38000 7560 )
      NEW TopMetal1 3600 + SHAPE STRIPE ( 26800 1000 ) ( 26800 24000 ) ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_core.flop\[0\] CLK ) ( u_core.flop\[1\] CLK ) + USE SIGNAL
      + ROUTED Metal3 ( 500 12100 ) ( 20000 * ) ;
    - data_in[0] ( PIN data_in[0] ) ( u_core.invert A ) + USE SIGNAL
      + ROUTED Metal3 ( 500 8100 ) ( 8000 * ) ;
    - data_in[1] ( PIN data_in[1] ) ( u_core.flop\[1\] D ) + USE SIGNAL
      + ROUTED Metal3 ( 500 4100 ) ( 20000 * ) ;
    - data_out[0] ( PIN data_out[0] ) ( u_core.flop\[0\] Q ) + USE SIGNAL
      + ROUTED Metal3 ( 12000 8100 ) ( 39500 * ) ;
    - data_out[1] ( PIN data_out[1] ) ( u_core.flop\[1\] Q ) + USE SIGNAL
      + ROUTED Metal3 ( 20000 4100 ) ( 39500 * ) ;
    - n1 ( u_core.invert Y ) ( u_core.flop\[0\] D ) + USE SIGNAL
      + ROUTED Metal2 ( 8000 3780 ) ( 12000 * ) ;
    - rst_n ( PIN rst_n ) ( u_core.flop\[0\] RESET_B ) ( u_core.flop\[1\] RESET_B ) + USE SIGNAL
      + ROUTED Metal3 ( 500 16100 ) ( 20000 * ) ;
    - u_core.spare ( u_core.tie L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
