# Query tile partition, speed grade 1200: the specification's limits
kind = "block"
kit = "asap7"

# twice the tile's size of about 15,000 cells at K = 20, allowing for the grade's
# extra pipeline registers over release 1.4's 14,511
cells = 30000

[limits]
# 3% static drop per rail, shared with the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# main clock, LPDDR5X-9600 command clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]
