VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN novara_rpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 100224 ) ;
COMPONENTS 2 ;
    - u_payload_t0_even_lo/u_macro fakeram7_128x64 + FIXED ( 10000 78624 ) N ;
    - u_payload_t0_even_hi/u_macro fakeram7_128x64 + FIXED ( 30000 78624 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -35 -16 ) ( 35 16 )
        + FIXED ( 50000 100189 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
