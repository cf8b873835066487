VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN query_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - spare_a_tie TIELOx1_ASAP7_75t_L + FIXED ( 10044 10260 ) N ;
    - spare_a_0 INVx2_ASAP7_75t_L + FIXED ( 10206 10260 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_a_tie_low ( spare_a_tie L ) ( spare_a_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
