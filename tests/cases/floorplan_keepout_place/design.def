VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alfalfa_knn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 70000 10000 ) ( 90000 30000 ) ;
END BLOCKAGES
END DESIGN
