# Query tile routing on M2 to M5

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global route and repair on its wires
set_global_routing_layer_adjustment $signal_layers 0.20
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup
repair_hold $route_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# leaf trim on global routes
# The leaves trimmed on placement estimates drift by up to 3 ps once the repairs at 833 ps have moved
# cells, so they are trimmed again on the global routes, which are nearer the final wires.
set trimmed [trim_leaves {estimate_parasitics -global_routing}]
if {[llength $trimmed]} {
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_stage global_route ss

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter 64
check_wiring

# hold on extracted wires
# Hold repaired on global routes lost up to 3 ps in detailed routing, most of it on scan hops that run
# from QN straight to the next SI, which ended at 9 ps against the 12 ps margin. Hold is repaired again
# on the extracted wires, and only the nets that the repair touched are routed again.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage route_first_fast ff
global_route -start_incremental
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter 64
check_wiring

# flavor trim on extracted wires
# The leaves trimmed on estimates and global routes still read 11.4 ps of spread on the extracted wires
# (10.7 ps at sign-off, against the 10.5 ps aim). Clock cells at the spread's ends swap to their twin of
# the other threshold, which leaves the wires as routed (clock_trim.tcl).
extract_parasitics -for_timing
trim_leaf_flavors {extract_parasitics -for_timing} $clock_flavor_target

# timing on extracted wires
extract_parasitics -for_timing
report_stage route ss
report_stage route_fast ff

global_connect
write_db $::env(FLOW_OUT)
