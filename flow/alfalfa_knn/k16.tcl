# Alfalfa-KNN top, derivative K16: settings that differ from the released top

# clock tree
# The spine's earliest registers are held back to 18 ps before the latest tile register, on late arrivals at
# SS with placement estimates. The worst case that the flat check judges (latest late less earliest early)
# adds the derates of the whole insertion, about 52 ps at the spine's registers, so this leaves some 10 ps of
# the 80 ps aim for the routed wires. A step is one drive size of the top's clock buffers, no smaller than BUFx8.
set spine_register_spread 18.0
set spine_push_sizes {
    BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
}
