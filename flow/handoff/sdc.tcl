# Standalone constraints of one level and mode, written from the final layout

set slow_libraries $::env(HANDOFF_LIBS_SLOW)
set fast_libraries $::env(HANDOFF_LIBS_FAST)
define_corners ss ff
foreach library $slow_libraries { read_liberty -corner ss $library }
foreach library $fast_libraries { read_liberty -corner ff $library }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The source constraints count each port budget from the register nearest the mean clock arrival, which
# the sign-off procedures find once the tree is built. With both corners and the extracted wires loaded,
# that register is the one nearest the mean at both corners, and write_sdc names it as a fixed pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -map_hpins $::env(HANDOFF_OUT)
