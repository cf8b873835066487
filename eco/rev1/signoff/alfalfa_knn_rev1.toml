# Alfalfa-KNN top, metal revision 1 (release 1.3): STATUS.BUS_ERROR and PARAM.REV on the spare cells of
# the release 1.2 layout, with every base layer frozen
include = ["signoff/alfalfa_knn.limits.toml", "signoff/alfalfa_knn.common.toml",
    "signoff/alfalfa_knn_rev1.faults.toml"]
design = "$design"
# The merged layout holds sixteen tiles and over a million fill cells, so every tool gets three times its
# usual time.
patience = 3

# The tile's LEF and GDS come from its own layout, and its timing views, written with scan_en free so
# that the scan outputs keep their arcs, from the top's build folder. Each path can be pointed
# elsewhere with -D.
[vars]
design = "designs/alfalfa_knn_rev1.json"
tile_views = "build/query_tile/views"
tile_timing = "build/alfalfa_knn/tile_views"
top = "build/alfalfa_knn"
handoff = "build/handoff"

# The netlist for equivalence is the synthesis of the patched RTL; the layout is the ECO stage's.
[files]
synth = "$top/rev1/synth/alfalfa_knn.v"
def = "$top/rev1/final/alfalfa_knn.def"
gds = "$top/rev1/final/alfalfa_knn.gds"

# The start is the release 1.2 layout, rebuilt from this commit's sources and held to 1.2's digests
# before the ECO stage runs. Only M1 to M4 and the vias between them may change.
[frozen]
start = "$top/final/alfalfa_knn.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal revision 1 is a metal-only change on M1 to M4, with cells, places and fill as release 1.2 made them"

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

