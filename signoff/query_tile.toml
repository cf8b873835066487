# Query tile sign-off configuration
include = "signoff/query_tile.limits.toml"
design = "designs/query_tile.json"

# the tile's build folder and where make handoff writes the package, which -D can point elsewhere
[vars]
tile = "build/query_tile"
handoff = "build/handoff"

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

# Release 1.1 power goal at the workload: sixteen tiles at 4.55 mW and the top's own logic keep the block
# under 80.0 mW, 10% below release 1.0's 89.05 mW
[[goal]]
figure = "power_mw"
max = 4.55

# Release 1.4 goals of the re-spin: the tile's own skew at 1.1's 10.5 ps, setup at 1.1's +41.3 ps, hold at
# +10 ps at FF, and the static drop at 0.20%
[[goal]]
figure = "clock_skew_ns"
max = 0.0105

[[goal]]
figure = "setup_slack_ns"
min = 0.0413

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "ir_drop_pct"
max = 0.20

# hand-off views, committed for cluster integration and written afresh by make handoff
[[rebuilt]]
committed = "views/query_tile/*.lef"
built = "$handoff/query_tile/*.lef"

[[rebuilt]]
committed = "views/query_tile/*.lib"
built = "$handoff/query_tile/*.lib"

[[rebuilt]]
committed = "views/query_tile/*.sdc"
built = "$handoff/query_tile/*.sdc"
