# Query tile partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the tile's size of about 14,400 cells at K = 20, as the first synthesis corrected the
# planned 23,000
cells = 29000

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

# The specification's 58% tile utilization fixes the outline at RTL freeze: 2,458 um2 of placed cells
# after the clock tree, at 58% of the core, with rows and sites rounded up and the core margins added,
# gives a die of about 4,390 um2.
[[goal]]
figure = "die_area_um2"
min = 4300
max = 4410
