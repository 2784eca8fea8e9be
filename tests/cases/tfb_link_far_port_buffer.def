VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfb_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 840960 752220 ) ;
COMPONENTS 2 ;
    - output_wr_last sg13g2_buf_8 + PLACED ( 418560 300240 ) N ;
    - wr_last_flop sg13g2_sdfrbpq_1 + PLACED ( 412800 737100 ) N ;
END COMPONENTS
PINS 1 ;
    - wr_last + NET wr_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 420480 751720 ) N ;
END PINS
NETS 2 ;
    - wr_last ( PIN wr_last ) ( output_wr_last X ) + USE SIGNAL ;
    - wr_last_launch ( wr_last_flop Q ) ( output_wr_last A ) + USE SIGNAL ;
END NETS
END DESIGN
