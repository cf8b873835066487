# Alfalfa-KNN top: ECO round on the routed database
# The edits come from the file in TOP_ECO, which runs between the incremental global route's start and
# end, so that only the nets it touches are routed again.

set start_db $::env(TOP_RESULTS)/alfalfa_knn_route.odb
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/../lib/report.tcl
set block [ord::get_db_block]
set reports $results/reports
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco_before ss
report_stage eco_before_fast ff

# edits
# The ECO file lists the cells that it changed in eco_cells. Every other cell is locked while the
# placement is legalized, so that only changed cells move, and the wires of every net on a changed cell
# are removed, so that the router joins them anew.
global_route -start_incremental
set eco_cells {}
source $::env(TOP_ECO)
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental

# route and time again
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring
global_connect
write_db $results/alfalfa_knn_eco.odb
extract_parasitics -for_timing
report_stage eco ss
report_stage eco_fast ff
