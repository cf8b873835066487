# Alfalfa-KNN top, speed grade 1200: sign-off configuration of the layout that alfalfa_knn signs off, under
# the grade's limits
include = ["signoff/alfalfa_knn_1200.limits.toml", "signoff/alfalfa_knn.common.toml", "signoff/alfalfa_knn.bumps.toml"]
design = "$design"
# The merged layout holds sixteen tiles and over a million fill cells, so every tool gets three times its
# usual time.
patience = 3

# The tile's LEF and GDS come from its own layout, and its timing views, written with scan_en free so
# that the scan outputs keep their arcs, from the top's build folder. Each path can be pointed
# elsewhere with -D.
[vars]
design = "designs/alfalfa_knn_1200.json"
tile_views = "build/query_tile/views"
tile_timing = "build/alfalfa_knn/tile_views"
tile_report = "build/signoff/query_tile_1200/report.json"
top = "build/alfalfa_knn"
handoff = "build/handoff"

[files]
synth = "$top/synth/alfalfa_knn.v"
def = "$top/final/alfalfa_knn.def"
gds = "$top/final/alfalfa_knn.gds"

# modes of the grade, the functional one first; rst_n has its budget from the grade's limits
[[mode]]
name = "func"
sdc = ["constraints/alfalfa_knn_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alfalfa_knn.shift.sdc"]

# scan inputs, held by the tester in functional operation, with the streams' share of the cycle
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Goals of the grade: hold at +10 ps at FF; the power goal of release 1.1 comes with the shared settings
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# hand-off views, committed for cluster integration and written afresh by make handoff
[[rebuilt]]
committed = "views/alfalfa_knn/*.lef"
built = "$handoff/alfalfa_knn/*.lef"

[[rebuilt]]
committed = "views/alfalfa_knn/*.lib"
built = "$handoff/alfalfa_knn/*.lib"

[[rebuilt]]
committed = "views/alfalfa_knn/*.sdc"
built = "$handoff/alfalfa_knn/*.sdc"

[[rebuilt]]
committed = "views/alfalfa_knn/*.rst"
built = "$handoff/alfalfa_knn/*.rst"
