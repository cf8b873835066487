# Query tile sign-off configuration, speed grade 1200: the layout that query_tile signs off, under the
# grade's limits
include = "signoff/query_tile_1200.limits.toml"
design = "designs/query_tile_1200.json"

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
sdc = ["constraints/query_tile_1200.func.sdc"]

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
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["bcast_out_*", "drain_out_*", "scan_out*"]
modes = ["func"]
output_ns = [-0.01, 0.58]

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

# Goals of the grade: release 1.1's power at the workload, now at 833 ps, the tile's own skew of release
# 1.4, hold at +10 ps at FF, and the die of the 1,066 MHz grade's locked limits, since the layout is one
[[goal]]
figure = "power_mw"
max = 4.55

[[goal]]
figure = "clock_skew_ns"
max = 0.0105

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "die_area_um2"
min = 4300
max = 4410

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
