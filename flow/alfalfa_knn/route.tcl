# Alfalfa-KNN top: routing on M2 to M7, over and between the tiles

set start_db $::env(TOP_RESULTS)/alfalfa_knn_cts.odb
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/../lib/report.tcl
set reports $results/reports
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

# global route and repair on its wires
# The router writes a congestion report only where it finds congestion, so an old one is removed first.
# At a reduction of 0.15 a few gcells along the M8 straps over the tiles, where the via stacks leave one
# M6 track, stayed over capacity; 0.10 routes without overflow.
file delete -force $reports/congestion.rpt
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_before ss
repair_design -case_ports
# Setup is repaired to 90 ps. Every port path of the spine pays about 37 ps of OCV on the 370 ps clock
# insertion, and at 0 ps the port paths into u_list_out and u_config_receive ended at +62 ps.
repair_timing -setup -setup_margin 90

# Hold is repaired to 20 ps because the spine's scan hops lose 4 to 5 ps in detailed routing. The hold
# cells keep 80 ps of setup in hand, since on ports with wide budgets (rst_n) they took the setup of 1.3.
# Timed flat, the clk inputs count from a tile register nearest the mean, which shares only the tree's
# first levels with the spine's input registers, so they have less hold than in the top alone. The
# repair pads them against a negative minimum input delay, which the flat timing check holds against the
# offset that it measures between the two references, and the constraints are read again afterwards with
# the specification's 0.
set clk_inputs [get_ports {rst_n cand_valid cand_data[*] query_valid query_data[*] list_ready scan_in[0] scan_in[1]
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk] -min $::env(TOP_CLK_INPUT_HOLD_PAD) $clk_inputs
repair_timing -hold -hold_margin 20 -setup_margin 80
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
detailed_placement
# The whole design is routed again after the repair, because an incremental pass over the repaired nets
# left an edge over its adjusted capacity, and a full pass takes seconds here.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route ss
report_stage global_route_fast ff

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64
check_wiring

# hold on extracted wires
# With the hclk flops fenced about the east islands, the list output's scan hops lost 10 ps of hold in
# detailed routing and ended at 9.9 ps at FF, against the 20 ps margin of the repair on global routes. Hold
# is repaired again on the extracted wires, to 12 ps, which leaves the 10 ps aim 2 ps for sign-off's own
# extraction (20 ps here added about 1,000 buffers), and only the nets that the repair touched are routed again.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage route_first_fast ff
global_route -start_incremental
repair_timing -hold -hold_margin 12 -setup_margin 80
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64
check_wiring
global_connect
write_db $results/alfalfa_knn_route.odb

# timing on extracted wires
extract_parasitics -for_timing
report_stage route ss
report_stage route_fast ff
