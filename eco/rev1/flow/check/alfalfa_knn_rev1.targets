# Alfalfa-KNN top floorplan targets, metal revision 1 (release 1.3)

# Tiles in the west chains are mirrored about the vertical axis, so that their upstream pins face the spine.
macros {
    u_tile_0 MY u_tile_1 MY u_tile_5 MY u_tile_6 MY u_tile_10 MY u_tile_11 MY u_tile_12 MY
    u_tile_2 R0 u_tile_3 R0 u_tile_4 R0 u_tile_7 R0 u_tile_8 R0 u_tile_9 R0
    u_tile_13 R0 u_tile_14 R0 u_tile_15 R0
}

# The 32 x 32 um keep-out sits in the lower spine. Its place follows the tile outline of 49.41 x 88.83 um.
keepouts {{137.376 10.8 169.376 42.8}}

# The sensor's escape runs from the keep-out's south edge to the die's, with nothing of the block on M1 to M7.
escapes {{150.336 0.0 156.384 10.8 M7}}

# Channels between neighboring tiles. The gaps across the spine are wider than the span and not counted.
channel_max 12.0
channel_span 20.0

pin_sides {
    west {cand_* query_*}
    north {list_*}
    east {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
    south {clk rst_n scan_*}
}

# signal routing up to M7, supply mesh on M8 and M9
top_layer M7

# Seventeen chains: sixteen through a share of the spine's clk flops and one tile each, and one of hclk flops.
# The hclk chain holds all 211 hclk flops, the used spare flop among them, so the lengths of the top's own
# segments spread by up to 90.
scan_chains 17
scan_clocks {clk hclk}
scan_in scan_in*
scan_enable scan_en
scan_flop SDFH*
scan_gate scan_out_gate_*
scan_balance 90

# Spare islands: a grid of two columns by three rows over the spine above the keep-out, one in each strip
# beside the keep-out, and one at each chain's far end, beside the last tile's loop-back pins. The two
# southern islands of the east column add an hclk flop and the middle row a clock gate; the far ends hold
# gates only. The spine islands reach the spine above the keep-out within 30 um, and a spare flop joins
# its clock within 8 um of a flop of the same net (hclk flops are sparse).
spare_islands {
    spiner0c0 spiner0c1 spiner1c0 spiner1c1 spiner2c0 spiner2c1 keepoutw keepoute
    loop0 loop5 loop10 loop4 loop9 loop15
}
spare_tie TIELOx1_ASAP7_75t_L
spare_mix {
    spiner1c0 {
        SDFHx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
        OAI22x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 ICGx1_ASAP7_75t_L 1
    }
    spiner1c1 {
        SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
        OAI22x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 ICGx1_ASAP7_75t_L 1
    }
    spiner0c1 {
        SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
        OAI22x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
    }
    spiner2c1 {
        SDFHx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
        OAI22x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
    }
    keepoute {
        SDFHx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
        OAI22x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
    }
    loop* {
        INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
    }
    * {
        SDFHx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
        OAI22x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
    }
}
spare_clocks {SDFHx1_ASAP7_75t_L {clk hclk}}
spare_clock_reach 8.0
spare_count_min 100
spare_count_max 110
spare_grid {spine* 2 3}
spare_reach {{128.736 42.8 178.146 194.67} 30.0}
spare_near {
    loop0 u_tile_0 drain_in_kind* 15.0 loop5 u_tile_5 drain_in_kind* 15.0 loop10 u_tile_10 drain_in_kind* 15.0
    loop4 u_tile_4 drain_in_kind* 15.0 loop9 u_tile_9 drain_in_kind* 15.0 loop15 u_tile_15 drain_in_kind* 15.0
}

# Spares used for STATUS.BUS_ERROR and PARAM.REV, each with its cell and the net on every signal pin.
# The flop is on the hclk chain between u_config_send.hold[21] and u_ahb_regs.aborted.
spare_used {
    spare_spiner0c1_9 {
        cell SDFHx1_ASAP7_75t_L
        CLK clknet_leaf_12_hclk D eco_bus_error_next SI _02005_ SE net5085 QN eco_bus_error_n
    }
    spare_spiner0c1_4 {cell NOR2x1_ASAP7_75t_L A _06021_ B _02159_ Y eco_write_bit_4}
    spare_spiner0c1_6 {
        cell AO32x1_ASAP7_75t_L
        A1 eco_write_bit_4 A2 _05519_ A3 _05522_ B1 net2485 B2 net2485 Y eco_bus_error_clear
    }
    spare_spiner0c1_5 {
        cell OAI22x1_ASAP7_75t_L
        A1 net2485 A2 net2492 B1 eco_bus_error_n B2 eco_bus_error_clear Y eco_bus_error_next
    }
    spare_spiner0c1_1 {cell INVx2_ASAP7_75t_L A eco_bus_error_n Y eco_bus_error}
    spare_spiner0c1_7 {cell AO22x1_ASAP7_75t_L A1 _05523_ A2 eco_bus_error B1 net3850 B2 net3850 Y eco_hrdata_4}
    spare_spiner1c1_4 {cell NOR2x1_ASAP7_75t_L A _05511_ B _00056_ Y eco_param_index}
    spare_spiner1c1_7 {cell AO22x1_ASAP7_75t_L A1 _05520_ A2 eco_param_index B1 net3552 B2 net3552 Y eco_hrdata_24}
}
