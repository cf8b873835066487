# Query tile, derivative K16: function entries of its sign-off configuration

# At K = 16 the runs reach every line and branch of the tile, so it needs no coverage exclusion, and its one
# mutant survivor is answered by the proof entry_last (make formal-k16).
