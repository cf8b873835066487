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

# Bumps on the M9 straps, 40 um apart for each rail, VSS offset from VDD by (30, 20) um. Each bump is a
# 16 um pad centered on a strap of its own rail, which it meets along 16 um of that strap and nowhere
# else, since the neighboring straps of the other rail start 9.2 um from its center. The pad is given as
# nine points 1.8 um apart along the strap, from 7.2 um below the bump's center to 7.2 um above it.
[power]
sources.VDD = [
    ["M9", 10.0, 12.8], ["M9", 10.0, 14.6], ["M9", 10.0, 16.4], ["M9", 10.0, 18.2], ["M9", 10.0, 20.0],
    ["M9", 10.0, 21.8], ["M9", 10.0, 23.6], ["M9", 10.0, 25.4], ["M9", 10.0, 27.2], ["M9", 50.0, 12.8],
    ["M9", 50.0, 14.6], ["M9", 50.0, 16.4], ["M9", 50.0, 18.2], ["M9", 50.0, 20.0], ["M9", 50.0, 21.8],
    ["M9", 50.0, 23.6], ["M9", 50.0, 25.4], ["M9", 50.0, 27.2], ["M9", 90.0, 12.8], ["M9", 90.0, 14.6],
    ["M9", 90.0, 16.4], ["M9", 90.0, 18.2], ["M9", 90.0, 20.0], ["M9", 90.0, 21.8], ["M9", 90.0, 23.6],
    ["M9", 90.0, 25.4], ["M9", 90.0, 27.2], ["M9", 130.0, 12.8], ["M9", 130.0, 14.6], ["M9", 130.0, 16.4],
    ["M9", 130.0, 18.2], ["M9", 130.0, 20.0], ["M9", 130.0, 21.8], ["M9", 130.0, 23.6], ["M9", 130.0, 25.4],
    ["M9", 130.0, 27.2], ["M9", 170.0, 12.8], ["M9", 170.0, 14.6], ["M9", 170.0, 16.4], ["M9", 170.0, 18.2],
    ["M9", 170.0, 20.0], ["M9", 170.0, 21.8], ["M9", 170.0, 23.6], ["M9", 170.0, 25.4], ["M9", 170.0, 27.2],
    ["M9", 210.0, 12.8], ["M9", 210.0, 14.6], ["M9", 210.0, 16.4], ["M9", 210.0, 18.2], ["M9", 210.0, 20.0],
    ["M9", 210.0, 21.8], ["M9", 210.0, 23.6], ["M9", 210.0, 25.4], ["M9", 210.0, 27.2], ["M9", 250.0, 12.8],
    ["M9", 250.0, 14.6], ["M9", 250.0, 16.4], ["M9", 250.0, 18.2], ["M9", 250.0, 20.0], ["M9", 250.0, 21.8],
    ["M9", 250.0, 23.6], ["M9", 250.0, 25.4], ["M9", 250.0, 27.2], ["M9", 290.0, 12.8], ["M9", 290.0, 14.6],
    ["M9", 290.0, 16.4], ["M9", 290.0, 18.2], ["M9", 290.0, 20.0], ["M9", 290.0, 21.8], ["M9", 290.0, 23.6],
    ["M9", 290.0, 25.4], ["M9", 290.0, 27.2], ["M9", 330.0, 12.8], ["M9", 330.0, 14.6], ["M9", 330.0, 16.4],
    ["M9", 330.0, 18.2], ["M9", 330.0, 20.0], ["M9", 330.0, 21.8], ["M9", 330.0, 23.6], ["M9", 330.0, 25.4],
    ["M9", 330.0, 27.2], ["M9", 10.0, 52.8], ["M9", 10.0, 54.6], ["M9", 10.0, 56.4], ["M9", 10.0, 58.2],
    ["M9", 10.0, 60.0], ["M9", 10.0, 61.8], ["M9", 10.0, 63.6], ["M9", 10.0, 65.4], ["M9", 10.0, 67.2],
    ["M9", 50.0, 52.8], ["M9", 50.0, 54.6], ["M9", 50.0, 56.4], ["M9", 50.0, 58.2], ["M9", 50.0, 60.0],
    ["M9", 50.0, 61.8], ["M9", 50.0, 63.6], ["M9", 50.0, 65.4], ["M9", 50.0, 67.2], ["M9", 90.0, 52.8],
    ["M9", 90.0, 54.6], ["M9", 90.0, 56.4], ["M9", 90.0, 58.2], ["M9", 90.0, 60.0], ["M9", 90.0, 61.8],
    ["M9", 90.0, 63.6], ["M9", 90.0, 65.4], ["M9", 90.0, 67.2], ["M9", 130.0, 52.8], ["M9", 130.0, 54.6],
    ["M9", 130.0, 56.4], ["M9", 130.0, 58.2], ["M9", 130.0, 60.0], ["M9", 130.0, 61.8], ["M9", 130.0, 63.6],
    ["M9", 130.0, 65.4], ["M9", 130.0, 67.2], ["M9", 170.0, 52.8], ["M9", 170.0, 54.6], ["M9", 170.0, 56.4],
    ["M9", 170.0, 58.2], ["M9", 170.0, 60.0], ["M9", 170.0, 61.8], ["M9", 170.0, 63.6], ["M9", 170.0, 65.4],
    ["M9", 170.0, 67.2], ["M9", 210.0, 52.8], ["M9", 210.0, 54.6], ["M9", 210.0, 56.4], ["M9", 210.0, 58.2],
    ["M9", 210.0, 60.0], ["M9", 210.0, 61.8], ["M9", 210.0, 63.6], ["M9", 210.0, 65.4], ["M9", 210.0, 67.2],
    ["M9", 250.0, 52.8], ["M9", 250.0, 54.6], ["M9", 250.0, 56.4], ["M9", 250.0, 58.2], ["M9", 250.0, 60.0],
    ["M9", 250.0, 61.8], ["M9", 250.0, 63.6], ["M9", 250.0, 65.4], ["M9", 250.0, 67.2], ["M9", 290.0, 52.8],
    ["M9", 290.0, 54.6], ["M9", 290.0, 56.4], ["M9", 290.0, 58.2], ["M9", 290.0, 60.0], ["M9", 290.0, 61.8],
    ["M9", 290.0, 63.6], ["M9", 290.0, 65.4], ["M9", 290.0, 67.2], ["M9", 330.0, 52.8], ["M9", 330.0, 54.6],
    ["M9", 330.0, 56.4], ["M9", 330.0, 58.2], ["M9", 330.0, 60.0], ["M9", 330.0, 61.8], ["M9", 330.0, 63.6],
    ["M9", 330.0, 65.4], ["M9", 330.0, 67.2], ["M9", 10.0, 92.8], ["M9", 10.0, 94.6], ["M9", 10.0, 96.4],
    ["M9", 10.0, 98.2], ["M9", 10.0, 100.0], ["M9", 10.0, 101.8], ["M9", 10.0, 103.6], ["M9", 10.0, 105.4],
    ["M9", 10.0, 107.2], ["M9", 50.0, 92.8], ["M9", 50.0, 94.6], ["M9", 50.0, 96.4], ["M9", 50.0, 98.2],
    ["M9", 50.0, 100.0], ["M9", 50.0, 101.8], ["M9", 50.0, 103.6], ["M9", 50.0, 105.4], ["M9", 50.0, 107.2],
    ["M9", 90.0, 92.8], ["M9", 90.0, 94.6], ["M9", 90.0, 96.4], ["M9", 90.0, 98.2], ["M9", 90.0, 100.0],
    ["M9", 90.0, 101.8], ["M9", 90.0, 103.6], ["M9", 90.0, 105.4], ["M9", 90.0, 107.2], ["M9", 130.0, 92.8],
    ["M9", 130.0, 94.6], ["M9", 130.0, 96.4], ["M9", 130.0, 98.2], ["M9", 130.0, 100.0], ["M9", 130.0, 101.8],
    ["M9", 130.0, 103.6], ["M9", 130.0, 105.4], ["M9", 130.0, 107.2], ["M9", 170.0, 92.8], ["M9", 170.0, 94.6],
    ["M9", 170.0, 96.4], ["M9", 170.0, 98.2], ["M9", 170.0, 100.0], ["M9", 170.0, 101.8], ["M9", 170.0, 103.6],
    ["M9", 170.0, 105.4], ["M9", 170.0, 107.2], ["M9", 210.0, 92.8], ["M9", 210.0, 94.6], ["M9", 210.0, 96.4],
    ["M9", 210.0, 98.2], ["M9", 210.0, 100.0], ["M9", 210.0, 101.8], ["M9", 210.0, 103.6], ["M9", 210.0, 105.4],
    ["M9", 210.0, 107.2], ["M9", 250.0, 92.8], ["M9", 250.0, 94.6], ["M9", 250.0, 96.4], ["M9", 250.0, 98.2],
    ["M9", 250.0, 100.0], ["M9", 250.0, 101.8], ["M9", 250.0, 103.6], ["M9", 250.0, 105.4], ["M9", 250.0, 107.2],
    ["M9", 290.0, 92.8], ["M9", 290.0, 94.6], ["M9", 290.0, 96.4], ["M9", 290.0, 98.2], ["M9", 290.0, 100.0],
    ["M9", 290.0, 101.8], ["M9", 290.0, 103.6], ["M9", 290.0, 105.4], ["M9", 290.0, 107.2], ["M9", 330.0, 92.8],
    ["M9", 330.0, 94.6], ["M9", 330.0, 96.4], ["M9", 330.0, 98.2], ["M9", 330.0, 100.0], ["M9", 330.0, 101.8],
    ["M9", 330.0, 103.6], ["M9", 330.0, 105.4], ["M9", 330.0, 107.2], ["M9", 10.0, 132.8], ["M9", 10.0, 134.6],
    ["M9", 10.0, 136.4], ["M9", 10.0, 138.2], ["M9", 10.0, 140.0], ["M9", 10.0, 141.8], ["M9", 10.0, 143.6],
    ["M9", 10.0, 145.4], ["M9", 10.0, 147.2], ["M9", 50.0, 132.8], ["M9", 50.0, 134.6], ["M9", 50.0, 136.4],
    ["M9", 50.0, 138.2], ["M9", 50.0, 140.0], ["M9", 50.0, 141.8], ["M9", 50.0, 143.6], ["M9", 50.0, 145.4],
    ["M9", 50.0, 147.2], ["M9", 90.0, 132.8], ["M9", 90.0, 134.6], ["M9", 90.0, 136.4], ["M9", 90.0, 138.2],
    ["M9", 90.0, 140.0], ["M9", 90.0, 141.8], ["M9", 90.0, 143.6], ["M9", 90.0, 145.4], ["M9", 90.0, 147.2],
    ["M9", 130.0, 132.8], ["M9", 130.0, 134.6], ["M9", 130.0, 136.4], ["M9", 130.0, 138.2], ["M9", 130.0, 140.0],
    ["M9", 130.0, 141.8], ["M9", 130.0, 143.6], ["M9", 130.0, 145.4], ["M9", 130.0, 147.2], ["M9", 170.0, 132.8],
    ["M9", 170.0, 134.6], ["M9", 170.0, 136.4], ["M9", 170.0, 138.2], ["M9", 170.0, 140.0], ["M9", 170.0, 141.8],
    ["M9", 170.0, 143.6], ["M9", 170.0, 145.4], ["M9", 170.0, 147.2], ["M9", 210.0, 132.8], ["M9", 210.0, 134.6],
    ["M9", 210.0, 136.4], ["M9", 210.0, 138.2], ["M9", 210.0, 140.0], ["M9", 210.0, 141.8], ["M9", 210.0, 143.6],
    ["M9", 210.0, 145.4], ["M9", 210.0, 147.2], ["M9", 250.0, 132.8], ["M9", 250.0, 134.6], ["M9", 250.0, 136.4],
    ["M9", 250.0, 138.2], ["M9", 250.0, 140.0], ["M9", 250.0, 141.8], ["M9", 250.0, 143.6], ["M9", 250.0, 145.4],
    ["M9", 250.0, 147.2], ["M9", 290.0, 132.8], ["M9", 290.0, 134.6], ["M9", 290.0, 136.4], ["M9", 290.0, 138.2],
    ["M9", 290.0, 140.0], ["M9", 290.0, 141.8], ["M9", 290.0, 143.6], ["M9", 290.0, 145.4], ["M9", 290.0, 147.2],
    ["M9", 330.0, 132.8], ["M9", 330.0, 134.6], ["M9", 330.0, 136.4], ["M9", 330.0, 138.2], ["M9", 330.0, 140.0],
    ["M9", 330.0, 141.8], ["M9", 330.0, 143.6], ["M9", 330.0, 145.4], ["M9", 330.0, 147.2], ["M9", 10.0, 172.8],
    ["M9", 10.0, 174.6], ["M9", 10.0, 176.4], ["M9", 10.0, 178.2], ["M9", 10.0, 180.0], ["M9", 10.0, 181.8],
    ["M9", 10.0, 183.6], ["M9", 10.0, 185.4], ["M9", 10.0, 187.2], ["M9", 50.0, 172.8], ["M9", 50.0, 174.6],
    ["M9", 50.0, 176.4], ["M9", 50.0, 178.2], ["M9", 50.0, 180.0], ["M9", 50.0, 181.8], ["M9", 50.0, 183.6],
    ["M9", 50.0, 185.4], ["M9", 50.0, 187.2], ["M9", 90.0, 172.8], ["M9", 90.0, 174.6], ["M9", 90.0, 176.4],
    ["M9", 90.0, 178.2], ["M9", 90.0, 180.0], ["M9", 90.0, 181.8], ["M9", 90.0, 183.6], ["M9", 90.0, 185.4],
    ["M9", 90.0, 187.2], ["M9", 130.0, 172.8], ["M9", 130.0, 174.6], ["M9", 130.0, 176.4], ["M9", 130.0, 178.2],
    ["M9", 130.0, 180.0], ["M9", 130.0, 181.8], ["M9", 130.0, 183.6], ["M9", 130.0, 185.4], ["M9", 130.0, 187.2],
    ["M9", 170.0, 172.8], ["M9", 170.0, 174.6], ["M9", 170.0, 176.4], ["M9", 170.0, 178.2], ["M9", 170.0, 180.0],
    ["M9", 170.0, 181.8], ["M9", 170.0, 183.6], ["M9", 170.0, 185.4], ["M9", 170.0, 187.2], ["M9", 210.0, 172.8],
    ["M9", 210.0, 174.6], ["M9", 210.0, 176.4], ["M9", 210.0, 178.2], ["M9", 210.0, 180.0], ["M9", 210.0, 181.8],
    ["M9", 210.0, 183.6], ["M9", 210.0, 185.4], ["M9", 210.0, 187.2], ["M9", 250.0, 172.8], ["M9", 250.0, 174.6],
    ["M9", 250.0, 176.4], ["M9", 250.0, 178.2], ["M9", 250.0, 180.0], ["M9", 250.0, 181.8], ["M9", 250.0, 183.6],
    ["M9", 250.0, 185.4], ["M9", 250.0, 187.2], ["M9", 290.0, 172.8], ["M9", 290.0, 174.6], ["M9", 290.0, 176.4],
    ["M9", 290.0, 178.2], ["M9", 290.0, 180.0], ["M9", 290.0, 181.8], ["M9", 290.0, 183.6], ["M9", 290.0, 185.4],
    ["M9", 290.0, 187.2], ["M9", 330.0, 172.8], ["M9", 330.0, 174.6], ["M9", 330.0, 176.4], ["M9", 330.0, 178.2],
    ["M9", 330.0, 180.0], ["M9", 330.0, 181.8], ["M9", 330.0, 183.6], ["M9", 330.0, 185.4], ["M9", 330.0, 187.2],
    ["M9", 10.0, 212.8], ["M9", 10.0, 214.6], ["M9", 10.0, 216.4], ["M9", 10.0, 218.2], ["M9", 10.0, 220.0],
    ["M9", 10.0, 221.8], ["M9", 10.0, 223.6], ["M9", 10.0, 225.4], ["M9", 10.0, 227.2], ["M9", 50.0, 212.8],
    ["M9", 50.0, 214.6], ["M9", 50.0, 216.4], ["M9", 50.0, 218.2], ["M9", 50.0, 220.0], ["M9", 50.0, 221.8],
    ["M9", 50.0, 223.6], ["M9", 50.0, 225.4], ["M9", 50.0, 227.2], ["M9", 90.0, 212.8], ["M9", 90.0, 214.6],
    ["M9", 90.0, 216.4], ["M9", 90.0, 218.2], ["M9", 90.0, 220.0], ["M9", 90.0, 221.8], ["M9", 90.0, 223.6],
    ["M9", 90.0, 225.4], ["M9", 90.0, 227.2], ["M9", 130.0, 212.8], ["M9", 130.0, 214.6], ["M9", 130.0, 216.4],
    ["M9", 130.0, 218.2], ["M9", 130.0, 220.0], ["M9", 130.0, 221.8], ["M9", 130.0, 223.6], ["M9", 130.0, 225.4],
    ["M9", 130.0, 227.2], ["M9", 170.0, 212.8], ["M9", 170.0, 214.6], ["M9", 170.0, 216.4], ["M9", 170.0, 218.2],
    ["M9", 170.0, 220.0], ["M9", 170.0, 221.8], ["M9", 170.0, 223.6], ["M9", 170.0, 225.4], ["M9", 170.0, 227.2],
    ["M9", 210.0, 212.8], ["M9", 210.0, 214.6], ["M9", 210.0, 216.4], ["M9", 210.0, 218.2], ["M9", 210.0, 220.0],
    ["M9", 210.0, 221.8], ["M9", 210.0, 223.6], ["M9", 210.0, 225.4], ["M9", 210.0, 227.2], ["M9", 250.0, 212.8],
    ["M9", 250.0, 214.6], ["M9", 250.0, 216.4], ["M9", 250.0, 218.2], ["M9", 250.0, 220.0], ["M9", 250.0, 221.8],
    ["M9", 250.0, 223.6], ["M9", 250.0, 225.4], ["M9", 250.0, 227.2], ["M9", 290.0, 212.8], ["M9", 290.0, 214.6],
    ["M9", 290.0, 216.4], ["M9", 290.0, 218.2], ["M9", 290.0, 220.0], ["M9", 290.0, 221.8], ["M9", 290.0, 223.6],
    ["M9", 290.0, 225.4], ["M9", 290.0, 227.2], ["M9", 330.0, 212.8], ["M9", 330.0, 214.6], ["M9", 330.0, 216.4],
    ["M9", 330.0, 218.2], ["M9", 330.0, 220.0], ["M9", 330.0, 221.8], ["M9", 330.0, 223.6], ["M9", 330.0, 225.4],
    ["M9", 330.0, 227.2], ["M9", 10.0, 252.8], ["M9", 10.0, 254.6], ["M9", 10.0, 256.4], ["M9", 10.0, 258.2],
    ["M9", 10.0, 260.0], ["M9", 10.0, 261.8], ["M9", 10.0, 263.6], ["M9", 10.0, 265.4], ["M9", 10.0, 267.2],
    ["M9", 50.0, 252.8], ["M9", 50.0, 254.6], ["M9", 50.0, 256.4], ["M9", 50.0, 258.2], ["M9", 50.0, 260.0],
    ["M9", 50.0, 261.8], ["M9", 50.0, 263.6], ["M9", 50.0, 265.4], ["M9", 50.0, 267.2], ["M9", 90.0, 252.8],
    ["M9", 90.0, 254.6], ["M9", 90.0, 256.4], ["M9", 90.0, 258.2], ["M9", 90.0, 260.0], ["M9", 90.0, 261.8],
    ["M9", 90.0, 263.6], ["M9", 90.0, 265.4], ["M9", 90.0, 267.2], ["M9", 130.0, 252.8], ["M9", 130.0, 254.6],
    ["M9", 130.0, 256.4], ["M9", 130.0, 258.2], ["M9", 130.0, 260.0], ["M9", 130.0, 261.8], ["M9", 130.0, 263.6],
    ["M9", 130.0, 265.4], ["M9", 130.0, 267.2], ["M9", 170.0, 252.8], ["M9", 170.0, 254.6], ["M9", 170.0, 256.4],
    ["M9", 170.0, 258.2], ["M9", 170.0, 260.0], ["M9", 170.0, 261.8], ["M9", 170.0, 263.6], ["M9", 170.0, 265.4],
    ["M9", 170.0, 267.2], ["M9", 210.0, 252.8], ["M9", 210.0, 254.6], ["M9", 210.0, 256.4], ["M9", 210.0, 258.2],
    ["M9", 210.0, 260.0], ["M9", 210.0, 261.8], ["M9", 210.0, 263.6], ["M9", 210.0, 265.4], ["M9", 210.0, 267.2],
    ["M9", 250.0, 252.8], ["M9", 250.0, 254.6], ["M9", 250.0, 256.4], ["M9", 250.0, 258.2], ["M9", 250.0, 260.0],
    ["M9", 250.0, 261.8], ["M9", 250.0, 263.6], ["M9", 250.0, 265.4], ["M9", 250.0, 267.2], ["M9", 290.0, 252.8],
    ["M9", 290.0, 254.6], ["M9", 290.0, 256.4], ["M9", 290.0, 258.2], ["M9", 290.0, 260.0], ["M9", 290.0, 261.8],
    ["M9", 290.0, 263.6], ["M9", 290.0, 265.4], ["M9", 290.0, 267.2], ["M9", 330.0, 252.8], ["M9", 330.0, 254.6],
    ["M9", 330.0, 256.4], ["M9", 330.0, 258.2], ["M9", 330.0, 260.0], ["M9", 330.0, 261.8], ["M9", 330.0, 263.6],
    ["M9", 330.0, 265.4], ["M9", 330.0, 267.2],
]
sources.VSS = [
    ["M9", 40.0, 32.8], ["M9", 40.0, 34.6], ["M9", 40.0, 36.4], ["M9", 40.0, 38.2], ["M9", 40.0, 40.0],
    ["M9", 40.0, 41.8], ["M9", 40.0, 43.6], ["M9", 40.0, 45.4], ["M9", 40.0, 47.2], ["M9", 80.0, 32.8],
    ["M9", 80.0, 34.6], ["M9", 80.0, 36.4], ["M9", 80.0, 38.2], ["M9", 80.0, 40.0], ["M9", 80.0, 41.8],
    ["M9", 80.0, 43.6], ["M9", 80.0, 45.4], ["M9", 80.0, 47.2], ["M9", 120.0, 32.8], ["M9", 120.0, 34.6],
    ["M9", 120.0, 36.4], ["M9", 120.0, 38.2], ["M9", 120.0, 40.0], ["M9", 120.0, 41.8], ["M9", 120.0, 43.6],
    ["M9", 120.0, 45.4], ["M9", 120.0, 47.2], ["M9", 160.0, 32.8], ["M9", 160.0, 34.6], ["M9", 160.0, 36.4],
    ["M9", 160.0, 38.2], ["M9", 160.0, 40.0], ["M9", 160.0, 41.8], ["M9", 160.0, 43.6], ["M9", 160.0, 45.4],
    ["M9", 160.0, 47.2], ["M9", 200.0, 32.8], ["M9", 200.0, 34.6], ["M9", 200.0, 36.4], ["M9", 200.0, 38.2],
    ["M9", 200.0, 40.0], ["M9", 200.0, 41.8], ["M9", 200.0, 43.6], ["M9", 200.0, 45.4], ["M9", 200.0, 47.2],
    ["M9", 240.0, 32.8], ["M9", 240.0, 34.6], ["M9", 240.0, 36.4], ["M9", 240.0, 38.2], ["M9", 240.0, 40.0],
    ["M9", 240.0, 41.8], ["M9", 240.0, 43.6], ["M9", 240.0, 45.4], ["M9", 240.0, 47.2], ["M9", 280.0, 32.8],
    ["M9", 280.0, 34.6], ["M9", 280.0, 36.4], ["M9", 280.0, 38.2], ["M9", 280.0, 40.0], ["M9", 280.0, 41.8],
    ["M9", 280.0, 43.6], ["M9", 280.0, 45.4], ["M9", 280.0, 47.2], ["M9", 320.0, 32.8], ["M9", 320.0, 34.6],
    ["M9", 320.0, 36.4], ["M9", 320.0, 38.2], ["M9", 320.0, 40.0], ["M9", 320.0, 41.8], ["M9", 320.0, 43.6],
    ["M9", 320.0, 45.4], ["M9", 320.0, 47.2], ["M9", 360.0, 32.8], ["M9", 360.0, 34.6], ["M9", 360.0, 36.4],
    ["M9", 360.0, 38.2], ["M9", 360.0, 40.0], ["M9", 360.0, 41.8], ["M9", 360.0, 43.6], ["M9", 360.0, 45.4],
    ["M9", 360.0, 47.2], ["M9", 40.0, 72.8], ["M9", 40.0, 74.6], ["M9", 40.0, 76.4], ["M9", 40.0, 78.2],
    ["M9", 40.0, 80.0], ["M9", 40.0, 81.8], ["M9", 40.0, 83.6], ["M9", 40.0, 85.4], ["M9", 40.0, 87.2],
    ["M9", 80.0, 72.8], ["M9", 80.0, 74.6], ["M9", 80.0, 76.4], ["M9", 80.0, 78.2], ["M9", 80.0, 80.0],
    ["M9", 80.0, 81.8], ["M9", 80.0, 83.6], ["M9", 80.0, 85.4], ["M9", 80.0, 87.2], ["M9", 120.0, 72.8],
    ["M9", 120.0, 74.6], ["M9", 120.0, 76.4], ["M9", 120.0, 78.2], ["M9", 120.0, 80.0], ["M9", 120.0, 81.8],
    ["M9", 120.0, 83.6], ["M9", 120.0, 85.4], ["M9", 120.0, 87.2], ["M9", 160.0, 72.8], ["M9", 160.0, 74.6],
    ["M9", 160.0, 76.4], ["M9", 160.0, 78.2], ["M9", 160.0, 80.0], ["M9", 160.0, 81.8], ["M9", 160.0, 83.6],
    ["M9", 160.0, 85.4], ["M9", 160.0, 87.2], ["M9", 200.0, 72.8], ["M9", 200.0, 74.6], ["M9", 200.0, 76.4],
    ["M9", 200.0, 78.2], ["M9", 200.0, 80.0], ["M9", 200.0, 81.8], ["M9", 200.0, 83.6], ["M9", 200.0, 85.4],
    ["M9", 200.0, 87.2], ["M9", 240.0, 72.8], ["M9", 240.0, 74.6], ["M9", 240.0, 76.4], ["M9", 240.0, 78.2],
    ["M9", 240.0, 80.0], ["M9", 240.0, 81.8], ["M9", 240.0, 83.6], ["M9", 240.0, 85.4], ["M9", 240.0, 87.2],
    ["M9", 280.0, 72.8], ["M9", 280.0, 74.6], ["M9", 280.0, 76.4], ["M9", 280.0, 78.2], ["M9", 280.0, 80.0],
    ["M9", 280.0, 81.8], ["M9", 280.0, 83.6], ["M9", 280.0, 85.4], ["M9", 280.0, 87.2], ["M9", 320.0, 72.8],
    ["M9", 320.0, 74.6], ["M9", 320.0, 76.4], ["M9", 320.0, 78.2], ["M9", 320.0, 80.0], ["M9", 320.0, 81.8],
    ["M9", 320.0, 83.6], ["M9", 320.0, 85.4], ["M9", 320.0, 87.2], ["M9", 360.0, 72.8], ["M9", 360.0, 74.6],
    ["M9", 360.0, 76.4], ["M9", 360.0, 78.2], ["M9", 360.0, 80.0], ["M9", 360.0, 81.8], ["M9", 360.0, 83.6],
    ["M9", 360.0, 85.4], ["M9", 360.0, 87.2], ["M9", 40.0, 112.8], ["M9", 40.0, 114.6], ["M9", 40.0, 116.4],
    ["M9", 40.0, 118.2], ["M9", 40.0, 120.0], ["M9", 40.0, 121.8], ["M9", 40.0, 123.6], ["M9", 40.0, 125.4],
    ["M9", 40.0, 127.2], ["M9", 80.0, 112.8], ["M9", 80.0, 114.6], ["M9", 80.0, 116.4], ["M9", 80.0, 118.2],
    ["M9", 80.0, 120.0], ["M9", 80.0, 121.8], ["M9", 80.0, 123.6], ["M9", 80.0, 125.4], ["M9", 80.0, 127.2],
    ["M9", 120.0, 112.8], ["M9", 120.0, 114.6], ["M9", 120.0, 116.4], ["M9", 120.0, 118.2], ["M9", 120.0, 120.0],
    ["M9", 120.0, 121.8], ["M9", 120.0, 123.6], ["M9", 120.0, 125.4], ["M9", 120.0, 127.2], ["M9", 160.0, 112.8],
    ["M9", 160.0, 114.6], ["M9", 160.0, 116.4], ["M9", 160.0, 118.2], ["M9", 160.0, 120.0], ["M9", 160.0, 121.8],
    ["M9", 160.0, 123.6], ["M9", 160.0, 125.4], ["M9", 160.0, 127.2], ["M9", 200.0, 112.8], ["M9", 200.0, 114.6],
    ["M9", 200.0, 116.4], ["M9", 200.0, 118.2], ["M9", 200.0, 120.0], ["M9", 200.0, 121.8], ["M9", 200.0, 123.6],
    ["M9", 200.0, 125.4], ["M9", 200.0, 127.2], ["M9", 240.0, 112.8], ["M9", 240.0, 114.6], ["M9", 240.0, 116.4],
    ["M9", 240.0, 118.2], ["M9", 240.0, 120.0], ["M9", 240.0, 121.8], ["M9", 240.0, 123.6], ["M9", 240.0, 125.4],
    ["M9", 240.0, 127.2], ["M9", 280.0, 112.8], ["M9", 280.0, 114.6], ["M9", 280.0, 116.4], ["M9", 280.0, 118.2],
    ["M9", 280.0, 120.0], ["M9", 280.0, 121.8], ["M9", 280.0, 123.6], ["M9", 280.0, 125.4], ["M9", 280.0, 127.2],
    ["M9", 320.0, 112.8], ["M9", 320.0, 114.6], ["M9", 320.0, 116.4], ["M9", 320.0, 118.2], ["M9", 320.0, 120.0],
    ["M9", 320.0, 121.8], ["M9", 320.0, 123.6], ["M9", 320.0, 125.4], ["M9", 320.0, 127.2], ["M9", 360.0, 112.8],
    ["M9", 360.0, 114.6], ["M9", 360.0, 116.4], ["M9", 360.0, 118.2], ["M9", 360.0, 120.0], ["M9", 360.0, 121.8],
    ["M9", 360.0, 123.6], ["M9", 360.0, 125.4], ["M9", 360.0, 127.2], ["M9", 40.0, 152.8], ["M9", 40.0, 154.6],
    ["M9", 40.0, 156.4], ["M9", 40.0, 158.2], ["M9", 40.0, 160.0], ["M9", 40.0, 161.8], ["M9", 40.0, 163.6],
    ["M9", 40.0, 165.4], ["M9", 40.0, 167.2], ["M9", 80.0, 152.8], ["M9", 80.0, 154.6], ["M9", 80.0, 156.4],
    ["M9", 80.0, 158.2], ["M9", 80.0, 160.0], ["M9", 80.0, 161.8], ["M9", 80.0, 163.6], ["M9", 80.0, 165.4],
    ["M9", 80.0, 167.2], ["M9", 120.0, 152.8], ["M9", 120.0, 154.6], ["M9", 120.0, 156.4], ["M9", 120.0, 158.2],
    ["M9", 120.0, 160.0], ["M9", 120.0, 161.8], ["M9", 120.0, 163.6], ["M9", 120.0, 165.4], ["M9", 120.0, 167.2],
    ["M9", 160.0, 152.8], ["M9", 160.0, 154.6], ["M9", 160.0, 156.4], ["M9", 160.0, 158.2], ["M9", 160.0, 160.0],
    ["M9", 160.0, 161.8], ["M9", 160.0, 163.6], ["M9", 160.0, 165.4], ["M9", 160.0, 167.2], ["M9", 200.0, 152.8],
    ["M9", 200.0, 154.6], ["M9", 200.0, 156.4], ["M9", 200.0, 158.2], ["M9", 200.0, 160.0], ["M9", 200.0, 161.8],
    ["M9", 200.0, 163.6], ["M9", 200.0, 165.4], ["M9", 200.0, 167.2], ["M9", 240.0, 152.8], ["M9", 240.0, 154.6],
    ["M9", 240.0, 156.4], ["M9", 240.0, 158.2], ["M9", 240.0, 160.0], ["M9", 240.0, 161.8], ["M9", 240.0, 163.6],
    ["M9", 240.0, 165.4], ["M9", 240.0, 167.2], ["M9", 280.0, 152.8], ["M9", 280.0, 154.6], ["M9", 280.0, 156.4],
    ["M9", 280.0, 158.2], ["M9", 280.0, 160.0], ["M9", 280.0, 161.8], ["M9", 280.0, 163.6], ["M9", 280.0, 165.4],
    ["M9", 280.0, 167.2], ["M9", 320.0, 152.8], ["M9", 320.0, 154.6], ["M9", 320.0, 156.4], ["M9", 320.0, 158.2],
    ["M9", 320.0, 160.0], ["M9", 320.0, 161.8], ["M9", 320.0, 163.6], ["M9", 320.0, 165.4], ["M9", 320.0, 167.2],
    ["M9", 360.0, 152.8], ["M9", 360.0, 154.6], ["M9", 360.0, 156.4], ["M9", 360.0, 158.2], ["M9", 360.0, 160.0],
    ["M9", 360.0, 161.8], ["M9", 360.0, 163.6], ["M9", 360.0, 165.4], ["M9", 360.0, 167.2], ["M9", 40.0, 192.8],
    ["M9", 40.0, 194.6], ["M9", 40.0, 196.4], ["M9", 40.0, 198.2], ["M9", 40.0, 200.0], ["M9", 40.0, 201.8],
    ["M9", 40.0, 203.6], ["M9", 40.0, 205.4], ["M9", 40.0, 207.2], ["M9", 80.0, 192.8], ["M9", 80.0, 194.6],
    ["M9", 80.0, 196.4], ["M9", 80.0, 198.2], ["M9", 80.0, 200.0], ["M9", 80.0, 201.8], ["M9", 80.0, 203.6],
    ["M9", 80.0, 205.4], ["M9", 80.0, 207.2], ["M9", 120.0, 192.8], ["M9", 120.0, 194.6], ["M9", 120.0, 196.4],
    ["M9", 120.0, 198.2], ["M9", 120.0, 200.0], ["M9", 120.0, 201.8], ["M9", 120.0, 203.6], ["M9", 120.0, 205.4],
    ["M9", 120.0, 207.2], ["M9", 160.0, 192.8], ["M9", 160.0, 194.6], ["M9", 160.0, 196.4], ["M9", 160.0, 198.2],
    ["M9", 160.0, 200.0], ["M9", 160.0, 201.8], ["M9", 160.0, 203.6], ["M9", 160.0, 205.4], ["M9", 160.0, 207.2],
    ["M9", 200.0, 192.8], ["M9", 200.0, 194.6], ["M9", 200.0, 196.4], ["M9", 200.0, 198.2], ["M9", 200.0, 200.0],
    ["M9", 200.0, 201.8], ["M9", 200.0, 203.6], ["M9", 200.0, 205.4], ["M9", 200.0, 207.2], ["M9", 240.0, 192.8],
    ["M9", 240.0, 194.6], ["M9", 240.0, 196.4], ["M9", 240.0, 198.2], ["M9", 240.0, 200.0], ["M9", 240.0, 201.8],
    ["M9", 240.0, 203.6], ["M9", 240.0, 205.4], ["M9", 240.0, 207.2], ["M9", 280.0, 192.8], ["M9", 280.0, 194.6],
    ["M9", 280.0, 196.4], ["M9", 280.0, 198.2], ["M9", 280.0, 200.0], ["M9", 280.0, 201.8], ["M9", 280.0, 203.6],
    ["M9", 280.0, 205.4], ["M9", 280.0, 207.2], ["M9", 320.0, 192.8], ["M9", 320.0, 194.6], ["M9", 320.0, 196.4],
    ["M9", 320.0, 198.2], ["M9", 320.0, 200.0], ["M9", 320.0, 201.8], ["M9", 320.0, 203.6], ["M9", 320.0, 205.4],
    ["M9", 320.0, 207.2], ["M9", 360.0, 192.8], ["M9", 360.0, 194.6], ["M9", 360.0, 196.4], ["M9", 360.0, 198.2],
    ["M9", 360.0, 200.0], ["M9", 360.0, 201.8], ["M9", 360.0, 203.6], ["M9", 360.0, 205.4], ["M9", 360.0, 207.2],
    ["M9", 40.0, 232.8], ["M9", 40.0, 234.6], ["M9", 40.0, 236.4], ["M9", 40.0, 238.2], ["M9", 40.0, 240.0],
    ["M9", 40.0, 241.8], ["M9", 40.0, 243.6], ["M9", 40.0, 245.4], ["M9", 40.0, 247.2], ["M9", 80.0, 232.8],
    ["M9", 80.0, 234.6], ["M9", 80.0, 236.4], ["M9", 80.0, 238.2], ["M9", 80.0, 240.0], ["M9", 80.0, 241.8],
    ["M9", 80.0, 243.6], ["M9", 80.0, 245.4], ["M9", 80.0, 247.2], ["M9", 120.0, 232.8], ["M9", 120.0, 234.6],
    ["M9", 120.0, 236.4], ["M9", 120.0, 238.2], ["M9", 120.0, 240.0], ["M9", 120.0, 241.8], ["M9", 120.0, 243.6],
    ["M9", 120.0, 245.4], ["M9", 120.0, 247.2], ["M9", 160.0, 232.8], ["M9", 160.0, 234.6], ["M9", 160.0, 236.4],
    ["M9", 160.0, 238.2], ["M9", 160.0, 240.0], ["M9", 160.0, 241.8], ["M9", 160.0, 243.6], ["M9", 160.0, 245.4],
    ["M9", 160.0, 247.2], ["M9", 200.0, 232.8], ["M9", 200.0, 234.6], ["M9", 200.0, 236.4], ["M9", 200.0, 238.2],
    ["M9", 200.0, 240.0], ["M9", 200.0, 241.8], ["M9", 200.0, 243.6], ["M9", 200.0, 245.4], ["M9", 200.0, 247.2],
    ["M9", 240.0, 232.8], ["M9", 240.0, 234.6], ["M9", 240.0, 236.4], ["M9", 240.0, 238.2], ["M9", 240.0, 240.0],
    ["M9", 240.0, 241.8], ["M9", 240.0, 243.6], ["M9", 240.0, 245.4], ["M9", 240.0, 247.2], ["M9", 280.0, 232.8],
    ["M9", 280.0, 234.6], ["M9", 280.0, 236.4], ["M9", 280.0, 238.2], ["M9", 280.0, 240.0], ["M9", 280.0, 241.8],
    ["M9", 280.0, 243.6], ["M9", 280.0, 245.4], ["M9", 280.0, 247.2], ["M9", 320.0, 232.8], ["M9", 320.0, 234.6],
    ["M9", 320.0, 236.4], ["M9", 320.0, 238.2], ["M9", 320.0, 240.0], ["M9", 320.0, 241.8], ["M9", 320.0, 243.6],
    ["M9", 320.0, 245.4], ["M9", 320.0, 247.2], ["M9", 360.0, 232.8], ["M9", 360.0, 234.6], ["M9", 360.0, 236.4],
    ["M9", 360.0, 238.2], ["M9", 360.0, 240.0], ["M9", 360.0, 241.8], ["M9", 360.0, 243.6], ["M9", 360.0, 245.4],
    ["M9", 360.0, 247.2], ["M9", 40.0, 272.8], ["M9", 40.0, 274.6], ["M9", 40.0, 276.4], ["M9", 40.0, 278.2],
    ["M9", 40.0, 280.0], ["M9", 40.0, 281.8], ["M9", 40.0, 283.6], ["M9", 40.0, 285.4], ["M9", 40.0, 287.2],
    ["M9", 80.0, 272.8], ["M9", 80.0, 274.6], ["M9", 80.0, 276.4], ["M9", 80.0, 278.2], ["M9", 80.0, 280.0],
    ["M9", 80.0, 281.8], ["M9", 80.0, 283.6], ["M9", 80.0, 285.4], ["M9", 80.0, 287.2], ["M9", 120.0, 272.8],
    ["M9", 120.0, 274.6], ["M9", 120.0, 276.4], ["M9", 120.0, 278.2], ["M9", 120.0, 280.0], ["M9", 120.0, 281.8],
    ["M9", 120.0, 283.6], ["M9", 120.0, 285.4], ["M9", 120.0, 287.2], ["M9", 160.0, 272.8], ["M9", 160.0, 274.6],
    ["M9", 160.0, 276.4], ["M9", 160.0, 278.2], ["M9", 160.0, 280.0], ["M9", 160.0, 281.8], ["M9", 160.0, 283.6],
    ["M9", 160.0, 285.4], ["M9", 160.0, 287.2], ["M9", 200.0, 272.8], ["M9", 200.0, 274.6], ["M9", 200.0, 276.4],
    ["M9", 200.0, 278.2], ["M9", 200.0, 280.0], ["M9", 200.0, 281.8], ["M9", 200.0, 283.6], ["M9", 200.0, 285.4],
    ["M9", 200.0, 287.2], ["M9", 240.0, 272.8], ["M9", 240.0, 274.6], ["M9", 240.0, 276.4], ["M9", 240.0, 278.2],
    ["M9", 240.0, 280.0], ["M9", 240.0, 281.8], ["M9", 240.0, 283.6], ["M9", 240.0, 285.4], ["M9", 240.0, 287.2],
    ["M9", 280.0, 272.8], ["M9", 280.0, 274.6], ["M9", 280.0, 276.4], ["M9", 280.0, 278.2], ["M9", 280.0, 280.0],
    ["M9", 280.0, 281.8], ["M9", 280.0, 283.6], ["M9", 280.0, 285.4], ["M9", 280.0, 287.2], ["M9", 320.0, 272.8],
    ["M9", 320.0, 274.6], ["M9", 320.0, 276.4], ["M9", 320.0, 278.2], ["M9", 320.0, 280.0], ["M9", 320.0, 281.8],
    ["M9", 320.0, 283.6], ["M9", 320.0, 285.4], ["M9", 320.0, 287.2], ["M9", 360.0, 272.8], ["M9", 360.0, 274.6],
    ["M9", 360.0, 276.4], ["M9", 360.0, 278.2], ["M9", 360.0, 280.0], ["M9", 360.0, 281.8], ["M9", 360.0, 283.6],
    ["M9", 360.0, 285.4], ["M9", 360.0, 287.2],
]
