# Query tile final database and its views for the top level

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)

# Fill without decaps, which can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
require_supplies
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# physical views
# They are written ahead of extraction, which drops the router's patches from the database.
set views $::env(FLOW_VIEWS)
write_db $::env(FLOW_OUT)
write_def $views/$design.def
write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_gds -tech $platform/KLayout/asap7.lyt \
    -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
    $views/$design.gds

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage final ss
report_stage final_fast ff

# parasitics and constraints
# The kit has one set of extraction rules, so one SPEF serves every corner. The constraints are written
# with the mean clock arrival resolved, so that they stand without the sign-off SDC procedures.
extract_parasitics
write_spef $views/$design.spef
write_sdc -map_hpins $views/$design.sdc
