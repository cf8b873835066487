# Alfalfa-KNN top: the sign-off settings that both speed grades and a metal revision share

# fabric reset, synchronous at the pin and timed with its interface
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[macro]]
name = "query_tile"
lef = "$tile_views/query_tile.lef"
gds = "$tile_views/query_tile.gds"
lib.slow = "$tile_timing/query_tile_ss.lib"
lib.typical = "$tile_timing/query_tile_tt.lib"
lib.fast = "$tile_timing/query_tile_ff.lib"
# the tile's own sign-off run of the same grade, whose power each copy counts with
report = "$tile_report"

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
    "u_regs.u_main_status.pass_toggle", "u_regs.u_main_status.abort_toggle"]
reason = "handshake request and acknowledge, pass busy level, pass done and abort toggles, each through a knn_sync"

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

# Release 1.1 power goal at the workload, tiles included: 10% below release 1.0's 89.05 mW
[[goal]]
figure = "power_mw"
max = 80.0
