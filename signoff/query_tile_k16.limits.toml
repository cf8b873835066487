# Query tile partition, derivative K16: the specification's limits
kind = "block"
kit = "asap7"

# twice the tile's size of about 12,300 cells at K = 16 (first synthesis at that depth: 12,134)
cells = 25000

[limits]
# 3% static drop per rail, shared with the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# The specification's 58% tile utilization fixes the derivative's outline: about 2,130 um2 of placed
# cells after the clock tree at K = 16, at 58% of the core, with the core margins of the K = 20 tile,
# gives a die of about 3,820 um2 at the K = 20 tile's aspect.
[[goal]]
figure = "die_area_um2"
min = 3650
max = 3950
