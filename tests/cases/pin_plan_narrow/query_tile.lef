# A tile 41 um wide, whose spine strip west of the keep-out is too narrow for the scan inputs, clock and reset
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO query_tile
  FOREIGN query_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 41 BY 84.24 ;
END query_tile

END LIBRARY
