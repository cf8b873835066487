# Alfalfa-KNN top: sign-off configuration of the derivative K16
include = ["signoff/alfalfa_knn_k16.limits.toml", "signoff/alfalfa_knn.common.toml", "signoff/alfalfa_knn_k16.bumps.toml",
    "signoff/alfalfa_knn.grade_1066.toml", "signoff/alfalfa_knn_k16.function.toml"]
design = "$design"
# The merged layout holds sixteen tiles and over a million fill cells, so every tool gets three times its
# usual time.
patience = 3

# The derivative's tile LEF and GDS come from its own layout, and its timing views, written with scan_en
# free, from the top's build folder. Each path can be pointed elsewhere with -D.
[vars]
design = "designs/alfalfa_knn_k16.json"
tile_views = "build/query_tile_k16/views"
tile_timing = "build/alfalfa_knn_k16/tile_views"
tile_report = "build/signoff/query_tile_k16/report.json"
top = "build/alfalfa_knn_k16"
handoff = "build/handoff_k16"

[files]
synth = "$top/synth/alfalfa_knn.v"
def = "$top/final/alfalfa_knn.def"
gds = "$top/final/alfalfa_knn.gds"

# Goals of the derivative: power at the workload below release 2.0's block at 938 ps (62.16 mW), hold at
# +10 ps at FF
[[goal]]
figure = "power_mw"
max = 62.15

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# hand-off views, committed for the entry product's integration and written afresh by make handoff
[[rebuilt]]
committed = "views/alfalfa_knn_k16/*.lef"
built = "$handoff/alfalfa_knn_k16/*.lef"

[[rebuilt]]
committed = "views/alfalfa_knn_k16/*.lib"
built = "$handoff/alfalfa_knn_k16/*.lib"

[[rebuilt]]
committed = "views/alfalfa_knn_k16/*.sdc"
built = "$handoff/alfalfa_knn_k16/*.sdc"

[[rebuilt]]
committed = "views/alfalfa_knn_k16/*.rst"
built = "$handoff/alfalfa_knn_k16/*.rst"

# The register slave's faults of the released top, which the derivative's testbench must catch as well
[[fault]]
patch = "tests/faults/halfword_no_bus_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bus_error_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bus_error_clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev_reads_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev_reads_1.patch"
fails = "bench"
