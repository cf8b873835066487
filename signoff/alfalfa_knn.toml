# Alfalfa-KNN top: sign-off configuration of the released layout
include = ["signoff/alfalfa_knn.limits.toml", "signoff/alfalfa_knn.common.toml", "signoff/alfalfa_knn.bumps.toml", "signoff/alfalfa_knn.grade_1066.toml"]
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
tile_report = "build/signoff/query_tile/report.json"
top = "build/alfalfa_knn"
handoff = "build/handoff"

[files]
synth = "$top/synth/alfalfa_knn.v"
def = "$top/final/alfalfa_knn.def"
gds = "$top/final/alfalfa_knn.gds"

# Release 1.4 goals of the re-spin: the top's setup no worse than 1.3's +77.3 ps, hold at +10 ps at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.0773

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

# Faults planted in the register slave's STATUS.BUS_ERROR and PARAM.REV logic, each caught by the
# testbench. The patches apply to rtl/.

# an illegal kind that does not set STATUS.BUS_ERROR: halfword transfers
[[fault]]
patch = "tests/faults/halfword_no_bus_error.patch"
fails = "bench"

# the clear is ignored: a write to STATUS with bit 4 set leaves BUS_ERROR set
[[fault]]
patch = "tests/faults/bus_error_clear_ignored.patch"
fails = "bench"

# a clear without bit 4: every write to STATUS clears BUS_ERROR
[[fault]]
patch = "tests/faults/bus_error_clear_any_write.patch"
fails = "bench"

# PARAM.REV reads 0, as up to release 1.2
[[fault]]
patch = "tests/faults/rev_reads_0.patch"
fails = "bench"

# PARAM.REV reads 1, as in releases 1.3 to 2.1, whose STATUS fields differ from this release's
[[fault]]
patch = "tests/faults/rev_reads_1.patch"
fails = "bench"
