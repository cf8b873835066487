# Alfalfa-KNN top: fill, final database, DEF, netlist and the GDS merged with the tile's

set start_db $::env(TOP_FINAL_IN)
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/../lib/report.tcl
set reports $results/reports
set final $results/final
file mkdir $final

# Every row gap gets a filler. Decaps are left out, because they can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
require_supplies
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $final/alfalfa_knn.odb
write_def $final/alfalfa_knn.def
write_verilog $final/alfalfa_knn.v
# The tile is a macro with its own GDS, which the merge copies in unchanged.
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
    $::env(TILE_GDS)] \
  $final/alfalfa_knn.gds

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage final ss
report_stage final_fast ff

# hand-off views beside the GDS
write_spef $final/alfalfa_knn.spef
write_sdc $final/alfalfa_knn.sdc
write_abstract_lef -bloat_occupied_layers $final/alfalfa_knn.lef
