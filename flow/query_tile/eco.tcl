# Query tile ECO round on the routed database
# The edits come from the file in FLOW_ECO, which runs between the incremental global route's start
# and end, so that only the nets it touches are routed again.

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco_before ss

# edits
remove_fillers
global_route -start_incremental
source $::env(FLOW_ECO)
detailed_placement
global_route -end_incremental

# route, fill and time again
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
extract_parasitics -for_timing
report_stage eco ss
report_stage eco_fast ff

write_db $::env(FLOW_OUT)
