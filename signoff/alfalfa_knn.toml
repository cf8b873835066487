# Alfalfa-KNN top, the release 1.2 layout: the base that metal revision 1 starts from
include = ["signoff/alfalfa_knn.limits.toml", "signoff/alfalfa_knn.common.toml"]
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
handoff = "build/handoff"

[files]
synth = "$top/synth/alfalfa_knn.v"
def = "$top/final/alfalfa_knn.def"
gds = "$top/final/alfalfa_knn.gds"
