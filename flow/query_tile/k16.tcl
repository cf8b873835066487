# Query tile, derivative K16: settings that differ from the released tile

# spare islands
# The grid of fifteen islands stays, since the smaller core still needs it to keep every point within
# 12 um of one. One gate fewer in each island keeps the spares near 1% of the smaller tile's cells.
set spare_cells {
    SDFHx1_ASAP7_75t_L@clk INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    OAI22x1_ASAP7_75t_L AO32x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}

# scan order
# After the tree the chains are stitched again leaf by leaf, because a hop between two leaves loses 4 to 7 ps
# of hold to the derates on the clock path that its flops do not share, and the hold repair then pads it.
set scan_hold_order 1
