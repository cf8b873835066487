# Query tile sign-off configuration, derivative K16
include = ["signoff/query_tile_k16.limits.toml", "signoff/query_tile_k16.function.toml"]
design = "designs/query_tile_k16.json"

# the derivative's build folder and its hand-off package, which -D can point elsewhere
[vars]
tile = "build/query_tile_k16"
handoff = "build/handoff_k16"

[files]
synth = "$tile/synth/query_tile.v"
def = "$tile/views/query_tile.def"
gds = "$tile/views/query_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/query_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/query_tile.shift.sdc"]

# broadcast and drain chains and scan, between the spine and the tiles and between neighbors
[[timing.port]]
name = ["bcast_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["drain_in_*"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["bcast_out_*", "drain_out_*", "scan_out*"]
modes = ["func"]
output_ns = [-0.01, 0.61]

# stall, reset and identity from the spine
[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["rst_n", "tile_id*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# tester, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [-0.01, 5.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# The chains are stitched in the layout, and the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# No drain command kind has bit 0 set (COUNT is 4 and LIST is 6), so the RTL ties that output low.
[[allow]]
what = "constant_output"
names = ["drain_out_kind[0]"]
reason = "no drain command kind sets bit 0"

# Goals of the derivative: power at the workload below release 2.0's tile at 938 ps (3.414 mW), the tile's
# own skew aim and hold at +10 ps at FF
[[goal]]
figure = "power_mw"
max = 3.413

[[goal]]
figure = "clock_skew_ns"
max = 0.0105

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# hand-off views, committed for the entry product's integration and written afresh by make handoff
[[rebuilt]]
committed = "views/query_tile_k16/*.lef"
built = "$handoff/query_tile_k16/*.lef"

[[rebuilt]]
committed = "views/query_tile_k16/*.lib"
built = "$handoff/query_tile_k16/*.lib"

[[rebuilt]]
committed = "views/query_tile_k16/*.sdc"
built = "$handoff/query_tile_k16/*.sdc"
