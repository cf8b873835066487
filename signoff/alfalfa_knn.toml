# Alfalfa-KNN top sign-off configuration
include = "signoff/alfalfa_knn.limits.toml"
design = "$design"

# The tile's views come from its own layout. Both paths can be pointed elsewhere with -D.
[vars]
design = "designs/alfalfa_knn.json"
tile_views = "build/query_tile/views"

[files]
synth = "build/alfalfa_knn/synth/alfalfa_knn.v"
def = "build/alfalfa_knn/final/alfalfa_knn.def"
gds = "build/alfalfa_knn/final/alfalfa_knn.gds"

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
lib.slow = "$tile_views/query_tile_ss.lib"
lib.typical = "$tile_views/query_tile_tt.lib"
lib.fast = "$tile_views/query_tile_ff.lib"

# The chains are stitched in the layout, and the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Bump points on the M9 straps, 40 um apart for each rail, VSS offset from VDD by (30, 20) um.
[power]
sources.VDD = [
    ["M9", 10.0, 20.0], ["M9", 50.0, 20.0], ["M9", 90.0, 20.0], ["M9", 130.0, 20.0], ["M9", 170.0, 20.0],
    ["M9", 210.0, 20.0], ["M9", 250.0, 20.0], ["M9", 290.0, 20.0], ["M9", 330.0, 20.0], ["M9", 370.0, 20.0],
    ["M9", 410.0, 20.0], ["M9", 10.0, 60.0], ["M9", 50.0, 60.0], ["M9", 90.0, 60.0], ["M9", 130.0, 60.0],
    ["M9", 170.0, 60.0], ["M9", 210.0, 60.0], ["M9", 250.0, 60.0], ["M9", 290.0, 60.0], ["M9", 330.0, 60.0],
    ["M9", 370.0, 60.0], ["M9", 410.0, 60.0], ["M9", 10.0, 100.0], ["M9", 50.0, 100.0], ["M9", 90.0, 100.0],
    ["M9", 130.0, 100.0], ["M9", 170.0, 100.0], ["M9", 210.0, 100.0], ["M9", 250.0, 100.0], ["M9", 290.0, 100.0],
    ["M9", 330.0, 100.0], ["M9", 370.0, 100.0], ["M9", 410.0, 100.0], ["M9", 10.0, 140.0], ["M9", 50.0, 140.0],
    ["M9", 90.0, 140.0], ["M9", 130.0, 140.0], ["M9", 170.0, 140.0], ["M9", 210.0, 140.0], ["M9", 250.0, 140.0],
    ["M9", 290.0, 140.0], ["M9", 330.0, 140.0], ["M9", 370.0, 140.0], ["M9", 410.0, 140.0], ["M9", 10.0, 180.0],
    ["M9", 50.0, 180.0], ["M9", 90.0, 180.0], ["M9", 130.0, 180.0], ["M9", 170.0, 180.0], ["M9", 210.0, 180.0],
    ["M9", 250.0, 180.0], ["M9", 290.0, 180.0], ["M9", 330.0, 180.0], ["M9", 370.0, 180.0], ["M9", 410.0, 180.0],
    ["M9", 10.0, 220.0], ["M9", 50.0, 220.0], ["M9", 90.0, 220.0], ["M9", 130.0, 220.0], ["M9", 170.0, 220.0],
    ["M9", 210.0, 220.0], ["M9", 250.0, 220.0], ["M9", 290.0, 220.0], ["M9", 330.0, 220.0], ["M9", 370.0, 220.0],
    ["M9", 410.0, 220.0], ["M9", 10.0, 260.0], ["M9", 50.0, 260.0], ["M9", 90.0, 260.0], ["M9", 130.0, 260.0],
    ["M9", 170.0, 260.0], ["M9", 210.0, 260.0], ["M9", 250.0, 260.0], ["M9", 290.0, 260.0], ["M9", 330.0, 260.0],
    ["M9", 370.0, 260.0], ["M9", 410.0, 260.0], ["M9", 10.0, 300.0], ["M9", 50.0, 300.0], ["M9", 90.0, 300.0],
    ["M9", 130.0, 300.0], ["M9", 170.0, 300.0], ["M9", 210.0, 300.0], ["M9", 250.0, 300.0], ["M9", 290.0, 300.0],
    ["M9", 330.0, 300.0], ["M9", 370.0, 300.0], ["M9", 410.0, 300.0], ["M9", 10.0, 340.0], ["M9", 50.0, 340.0],
    ["M9", 90.0, 340.0], ["M9", 130.0, 340.0], ["M9", 170.0, 340.0], ["M9", 210.0, 340.0], ["M9", 250.0, 340.0],
    ["M9", 290.0, 340.0], ["M9", 330.0, 340.0], ["M9", 370.0, 340.0], ["M9", 410.0, 340.0],
]
sources.VSS = [
    ["M9", 40.0, 40.0], ["M9", 80.0, 40.0], ["M9", 120.0, 40.0], ["M9", 160.0, 40.0], ["M9", 200.0, 40.0],
    ["M9", 240.0, 40.0], ["M9", 280.0, 40.0], ["M9", 320.0, 40.0], ["M9", 360.0, 40.0], ["M9", 400.0, 40.0],
    ["M9", 40.0, 80.0], ["M9", 80.0, 80.0], ["M9", 120.0, 80.0], ["M9", 160.0, 80.0], ["M9", 200.0, 80.0],
    ["M9", 240.0, 80.0], ["M9", 280.0, 80.0], ["M9", 320.0, 80.0], ["M9", 360.0, 80.0], ["M9", 400.0, 80.0],
    ["M9", 40.0, 120.0], ["M9", 80.0, 120.0], ["M9", 120.0, 120.0], ["M9", 160.0, 120.0], ["M9", 200.0, 120.0],
    ["M9", 240.0, 120.0], ["M9", 280.0, 120.0], ["M9", 320.0, 120.0], ["M9", 360.0, 120.0], ["M9", 400.0, 120.0],
    ["M9", 40.0, 160.0], ["M9", 80.0, 160.0], ["M9", 120.0, 160.0], ["M9", 160.0, 160.0], ["M9", 200.0, 160.0],
    ["M9", 240.0, 160.0], ["M9", 280.0, 160.0], ["M9", 320.0, 160.0], ["M9", 360.0, 160.0], ["M9", 400.0, 160.0],
    ["M9", 40.0, 200.0], ["M9", 80.0, 200.0], ["M9", 120.0, 200.0], ["M9", 160.0, 200.0], ["M9", 200.0, 200.0],
    ["M9", 240.0, 200.0], ["M9", 280.0, 200.0], ["M9", 320.0, 200.0], ["M9", 360.0, 200.0], ["M9", 400.0, 200.0],
    ["M9", 40.0, 240.0], ["M9", 80.0, 240.0], ["M9", 120.0, 240.0], ["M9", 160.0, 240.0], ["M9", 200.0, 240.0],
    ["M9", 240.0, 240.0], ["M9", 280.0, 240.0], ["M9", 320.0, 240.0], ["M9", 360.0, 240.0], ["M9", 400.0, 240.0],
    ["M9", 40.0, 280.0], ["M9", 80.0, 280.0], ["M9", 120.0, 280.0], ["M9", 160.0, 280.0], ["M9", 200.0, 280.0],
    ["M9", 240.0, 280.0], ["M9", 280.0, 280.0], ["M9", 320.0, 280.0], ["M9", 360.0, 280.0], ["M9", 400.0, 280.0],
    ["M9", 40.0, 320.0], ["M9", 80.0, 320.0], ["M9", 120.0, 320.0], ["M9", 160.0, 320.0], ["M9", 200.0, 320.0],
    ["M9", 240.0, 320.0], ["M9", 280.0, 320.0], ["M9", 320.0, 320.0], ["M9", 360.0, 320.0], ["M9", 400.0, 320.0],
]
