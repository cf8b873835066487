# Query tile partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the tile's planned size of 23,000 cells
cells = 46000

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
