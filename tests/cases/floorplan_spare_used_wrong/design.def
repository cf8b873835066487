VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alfalfa_knn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 160000 64000 ) ( 172000 72000 ) ;
COMPONENTS 11 ;
    - spare_spiner0c1_0 SDFHx1_ASAP7_75t_L + FIXED ( 164214 68040 ) N ;
    - spare_spiner0c1_1 INVx2_ASAP7_75t_L + FIXED ( 166968 68040 ) N ;
    - spare_spiner0c1_2 BUFx2_ASAP7_75t_L + FIXED ( 167022 67770 ) FS ;
    - spare_spiner0c1_3 NAND2x1_ASAP7_75t_L + FIXED ( 166698 67770 ) FS ;
    - spare_spiner0c1_4 NOR2x1_ASAP7_75t_L + FIXED ( 166644 68040 ) N ;
    - spare_spiner0c1_5 OAI22x1_ASAP7_75t_L + FIXED ( 165672 67770 ) FS ;
    - spare_spiner0c1_6 AO32x1_ASAP7_75t_L + FIXED ( 166212 68040 ) N ;
    - spare_spiner0c1_7 AO22x1_ASAP7_75t_L + FIXED ( 166212 67770 ) FS ;
    - spare_spiner0c1_8 XNOR2x1_ASAP7_75t_L + FIXED ( 165564 68040 ) N ;
    - spare_spiner0c1_9 SDFHx1_ASAP7_75t_L + FIXED ( 164322 67770 ) FS ;
    - spare_spiner0c1_tie TIELOx1_ASAP7_75t_L + FIXED ( 167184 68040 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clknet_leaf_114_clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET clknet_leaf_12_hclk + DIRECTION INPUT + USE CLOCK ;
    - net2485 + NET net2485 + DIRECTION INPUT + USE SIGNAL ;
    - net2492 + NET net2492 + DIRECTION INPUT + USE SIGNAL ;
    - _02159_ + NET _02159_ + DIRECTION INPUT + USE SIGNAL ;
    - _06021_ + NET _06021_ + DIRECTION INPUT + USE SIGNAL ;
    - _05519_ + NET _05519_ + DIRECTION INPUT + USE SIGNAL ;
    - _05522_ + NET _05522_ + DIRECTION INPUT + USE SIGNAL ;
    - _05523_ + NET _05523_ + DIRECTION INPUT + USE SIGNAL ;
    - net3850 + NET net3850 + DIRECTION INPUT + USE SIGNAL ;
    - _02005_ + NET _02005_ + DIRECTION INPUT + USE SIGNAL ;
    - net5085 + NET net5085 + DIRECTION INPUT + USE SIGNAL ;
    - eco_bus_error_n + NET eco_bus_error_n + DIRECTION OUTPUT + USE SIGNAL ;
    - eco_hrdata_4 + NET eco_hrdata_4 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - spare_spiner0c1_tie_low ( spare_spiner0c1_tie L ) ( spare_spiner0c1_0 D ) ( spare_spiner0c1_0 SE )
      ( spare_spiner0c1_0 SI ) ( spare_spiner0c1_2 A ) ( spare_spiner0c1_3 A ) ( spare_spiner0c1_3 B )
      ( spare_spiner0c1_8 A ) ( spare_spiner0c1_8 B ) ( spare_spiner0c1_4 B ) + USE SIGNAL ;
    - clknet_leaf_114_clk ( PIN clk ) ( spare_spiner0c1_0 CLK ) + USE CLOCK ;
    - clknet_leaf_12_hclk ( PIN hclk ) ( spare_spiner0c1_9 CLK ) + USE CLOCK ;
    - net2485 ( PIN net2485 ) ( spare_spiner0c1_5 A1 ) ( spare_spiner0c1_6 B1 ) ( spare_spiner0c1_6 B2 ) + USE SIGNAL ;
    - net2492 ( PIN net2492 ) ( spare_spiner0c1_5 A2 ) + USE SIGNAL ;
    - _02159_ ( PIN _02159_ ) + USE SIGNAL ;
    - _06021_ ( PIN _06021_ ) ( spare_spiner0c1_4 A ) + USE SIGNAL ;
    - _05519_ ( PIN _05519_ ) ( spare_spiner0c1_6 A2 ) + USE SIGNAL ;
    - _05522_ ( PIN _05522_ ) ( spare_spiner0c1_6 A3 ) + USE SIGNAL ;
    - _05523_ ( PIN _05523_ ) ( spare_spiner0c1_7 A1 ) + USE SIGNAL ;
    - net3850 ( PIN net3850 ) ( spare_spiner0c1_7 B1 ) ( spare_spiner0c1_7 B2 ) + USE SIGNAL ;
    - _02005_ ( PIN _02005_ ) ( spare_spiner0c1_9 SI ) + USE SIGNAL ;
    - net5085 ( PIN net5085 ) ( spare_spiner0c1_9 SE ) + USE SIGNAL ;
    - eco_bus_error_n ( PIN eco_bus_error_n ) ( spare_spiner0c1_9 QN ) ( spare_spiner0c1_5 B1 ) ( spare_spiner0c1_1 A ) + USE SIGNAL ;
    - eco_bus_error_next ( spare_spiner0c1_5 Y ) ( spare_spiner0c1_9 D ) + USE SIGNAL ;
    - eco_bus_error ( spare_spiner0c1_1 Y ) ( spare_spiner0c1_7 A2 ) + USE SIGNAL ;
    - eco_bus_error_clear ( spare_spiner0c1_6 Y ) ( spare_spiner0c1_5 B2 ) + USE SIGNAL ;
    - eco_write_bit_4 ( spare_spiner0c1_4 Y ) ( spare_spiner0c1_6 A1 ) + USE SIGNAL ;
    - eco_hrdata_4 ( PIN eco_hrdata_4 ) ( spare_spiner0c1_7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
