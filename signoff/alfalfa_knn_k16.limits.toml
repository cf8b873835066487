# Alfalfa-KNN top level, derivative K16: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own size of about 7,400 cells at K = 16
cells = 15000

[limits]
# 3% static drop per rail, shared with the tile (1.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock, LPDDR5X command clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# point buffer streams, west edge
[[timing.port]]
name = ["cand_*", "query_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

# neighbor lists to the gather unit, north edge
[[timing.port]]
name = ["list_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AHB-Lite, east edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready*", "hrdata*", "hresp*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# tester, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# pass time: under 4,186 + 4k cycles from the first query beat to the last list beat
[[goal]]
figure = "pass_cycle_margin"
value = "4186 + 4 * bench_k - bench_pass_cycles"
min = 1

# one candidate accepted per cycle while a pass's candidates are valid
[[goal]]
figure = "bench_cand_stall_cycles"
max = 0

# the derivative's sorter depth, within the accepted 12 to 20
[[goal]]
figure = "bench_k"
min = 16
max = 16
