VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alfalfa_knn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - spine_buffer BUFx2_ASAP7_75t_L + PLACED ( 19008 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 5000 100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 35000 100 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n )
      + ROUTED M4 ( 5000 5040 ) ( 35000 5040 ) ;
END NETS
END DESIGN
