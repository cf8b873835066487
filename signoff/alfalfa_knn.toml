# Alfalfa-KNN top sign-off configuration
include = "signoff/alfalfa_knn.limits.toml"
design = "$design"
# The merged layout holds sixteen tiles and over a million fill cells, so every tool gets three times its
# usual time.
patience = 3

# The tile's LEF and GDS come from its own layout, and its timing views, written with scan_en free so
# that the scan outputs keep their arcs, from the top's build folder. Each path can be pointed
# elsewhere with -D.
[vars]
design = "designs/alfalfa_knn.json"
tile_views = "build/query_tile/views"
tile_timing = "build/alfalfa_knn/tile_views"
top = "build/alfalfa_knn"

[files]
synth = "$top/synth/alfalfa_knn.v"
def = "$top/final/alfalfa_knn.def"
gds = "$top/final/alfalfa_knn.gds"

[[mode]]
name = "func"
sdc = ["constraints/alfalfa_knn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alfalfa_knn.shift.sdc"]

# main and fabric resets, synchronous at the pins and timed with their interfaces
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]

# scan inputs, held by the tester in functional operation
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[macro]]
name = "query_tile"
lef = "$tile_views/query_tile.lef"
gds = "$tile_views/query_tile.gds"
lib.slow = "$tile_timing/query_tile_ss.lib"
lib.typical = "$tile_timing/query_tile_tt.lib"
lib.fast = "$tile_timing/query_tile_ff.lib"

# The chains are stitched in the layout, and the RTL ties scan_out low and each tile's scan_in low.
# A tile reads its scan inputs only while scan_en is high, so the comparison holds them at the RTL's 0.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, through the spine and both chains of each tile"

# register block crossings, all between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_receive.acknowledge", "u_regs.u_config_send.request", "u_regs.u_main_status.busy",
    "u_regs.u_main_status.pass_toggle"]
reason = "handshake request and acknowledge, pass busy level and pass done toggle, each through a knn_sync"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_main_status.main_reset"]
reason = "the clk domain's reset flag, a level that reaches hclk only through its knn_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_send.hold"]
to = ["u_regs.u_config_receive.config_k", "u_regs.u_config_receive.config_mode",
    "u_regs.u_config_receive.config_pass_len", "u_regs.u_config_receive.config_radius_sq"]
reason = "the holding set stays still from the request to the acknowledge, and clk captures it after the synchronized request"

# The interface gives query bits 63:49 as reserved and ignored, and the slave tells a transfer from
# IDLE or BUSY by htrans[1] alone.
[[allow]]
what = "unread_input"
names = ["query_data[49]", "query_data[50]", "query_data[51]", "query_data[52]", "query_data[53]",
    "query_data[54]", "query_data[55]", "query_data[56]", "query_data[57]", "query_data[58]", "query_data[59]",
    "query_data[60]", "query_data[61]", "query_data[62]", "query_data[63]", "htrans[0]"]
reason = "reserved query bits and the AHB sequential flag, which the interface ignores"

# Bump points on the M9 straps, 40 um apart for each rail, VSS offset from VDD by (30, 20) um.
[power]
sources.VDD = [
    ["M9", 10.0, 20.0], ["M9", 50.0, 20.0], ["M9", 90.0, 20.0], ["M9", 130.0, 20.0], ["M9", 170.0, 20.0],
    ["M9", 210.0, 20.0], ["M9", 250.0, 20.0], ["M9", 290.0, 20.0], ["M9", 330.0, 20.0], ["M9", 10.0, 60.0],
    ["M9", 50.0, 60.0], ["M9", 90.0, 60.0], ["M9", 130.0, 60.0], ["M9", 170.0, 60.0], ["M9", 210.0, 60.0],
    ["M9", 250.0, 60.0], ["M9", 290.0, 60.0], ["M9", 330.0, 60.0], ["M9", 10.0, 100.0], ["M9", 50.0, 100.0],
    ["M9", 90.0, 100.0], ["M9", 130.0, 100.0], ["M9", 170.0, 100.0], ["M9", 210.0, 100.0], ["M9", 250.0, 100.0],
    ["M9", 290.0, 100.0], ["M9", 330.0, 100.0], ["M9", 10.0, 140.0], ["M9", 50.0, 140.0], ["M9", 90.0, 140.0],
    ["M9", 130.0, 140.0], ["M9", 170.0, 140.0], ["M9", 210.0, 140.0], ["M9", 250.0, 140.0], ["M9", 290.0, 140.0],
    ["M9", 330.0, 140.0], ["M9", 10.0, 180.0], ["M9", 50.0, 180.0], ["M9", 90.0, 180.0], ["M9", 130.0, 180.0],
    ["M9", 170.0, 180.0], ["M9", 210.0, 180.0], ["M9", 250.0, 180.0], ["M9", 290.0, 180.0], ["M9", 330.0, 180.0],
    ["M9", 10.0, 220.0], ["M9", 50.0, 220.0], ["M9", 90.0, 220.0], ["M9", 130.0, 220.0], ["M9", 170.0, 220.0],
    ["M9", 210.0, 220.0], ["M9", 250.0, 220.0], ["M9", 290.0, 220.0], ["M9", 330.0, 220.0], ["M9", 10.0, 260.0],
    ["M9", 50.0, 260.0], ["M9", 90.0, 260.0], ["M9", 130.0, 260.0], ["M9", 170.0, 260.0], ["M9", 210.0, 260.0],
    ["M9", 250.0, 260.0], ["M9", 290.0, 260.0], ["M9", 330.0, 260.0],
]
sources.VSS = [
    ["M9", 40.0, 40.0], ["M9", 80.0, 40.0], ["M9", 120.0, 40.0], ["M9", 160.0, 40.0], ["M9", 200.0, 40.0],
    ["M9", 240.0, 40.0], ["M9", 280.0, 40.0], ["M9", 320.0, 40.0], ["M9", 360.0, 40.0], ["M9", 40.0, 80.0],
    ["M9", 80.0, 80.0], ["M9", 120.0, 80.0], ["M9", 160.0, 80.0], ["M9", 200.0, 80.0], ["M9", 240.0, 80.0],
    ["M9", 280.0, 80.0], ["M9", 320.0, 80.0], ["M9", 360.0, 80.0], ["M9", 40.0, 120.0], ["M9", 80.0, 120.0],
    ["M9", 120.0, 120.0], ["M9", 160.0, 120.0], ["M9", 200.0, 120.0], ["M9", 240.0, 120.0], ["M9", 280.0, 120.0],
    ["M9", 320.0, 120.0], ["M9", 360.0, 120.0], ["M9", 40.0, 160.0], ["M9", 80.0, 160.0], ["M9", 120.0, 160.0],
    ["M9", 160.0, 160.0], ["M9", 200.0, 160.0], ["M9", 240.0, 160.0], ["M9", 280.0, 160.0], ["M9", 320.0, 160.0],
    ["M9", 360.0, 160.0], ["M9", 40.0, 200.0], ["M9", 80.0, 200.0], ["M9", 120.0, 200.0], ["M9", 160.0, 200.0],
    ["M9", 200.0, 200.0], ["M9", 240.0, 200.0], ["M9", 280.0, 200.0], ["M9", 320.0, 200.0], ["M9", 360.0, 200.0],
    ["M9", 40.0, 240.0], ["M9", 80.0, 240.0], ["M9", 120.0, 240.0], ["M9", 160.0, 240.0], ["M9", 200.0, 240.0],
    ["M9", 240.0, 240.0], ["M9", 280.0, 240.0], ["M9", 320.0, 240.0], ["M9", 360.0, 240.0], ["M9", 40.0, 280.0],
    ["M9", 80.0, 280.0], ["M9", 120.0, 280.0], ["M9", 160.0, 280.0], ["M9", 200.0, 280.0], ["M9", 240.0, 280.0],
    ["M9", 280.0, 280.0], ["M9", 320.0, 280.0], ["M9", 360.0, 280.0],
]
