VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfb_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 840960 752220 ) ;
PINS 3 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 420480 500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 240000 751720 ) N ;
    - wr_gnt + NET wr_gnt + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 840460 376110 ) N ;
END PINS
NETS 3 ;
    - rx_clk ( PIN rx_clk ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - wr_gnt ( PIN wr_gnt ) + USE SIGNAL ;
END NETS
END DESIGN
