# Query tile clock tree and its timing repair

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)

# gate input buffers
# Every clock gate gets a buffer on its clock input before the tree is built. The builder sizes these
# buffers with the rest of the tree, and every gated branch then holds the same number of cells. Without
# them it hung the largest sorter gates straight on a first-level buffer, one cell short of the others.
set gate_number 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate_name [get_full_name $gate]
    if {[string match spare_* $gate_name]} continue
    insert_buffer -buffer_cell $clock_gate_buffer -load_pins [get_pins $gate_name/CLK] \
        -buffer_name clkbuf_gate_$gate_number -net_name clknet_gate_$gate_number
    incr gate_number
}
detailed_placement

# clock tree
# The kit's clock estimate assumes thin wires; the tree is routed on M4 and M5, so it is priced by M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew
set ::clock_tree_built 1
spare_clock_flops

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# From here on the estimates follow the extraction rules, which put a leaf within about 1 ps of its
# routed arrival, where the layer values alone were up to 3 ps off. The builder itself keeps the layer
# values, because with the rules it built a tree of twice the skew.
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement

# leaf trim
trim_leaves {estimate_parasitics -placement}
pad_lone_leaves {estimate_parasitics -placement}
trim_leaves {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# scan order by clock leaf
# The order by location stays in scan_chains.txt for the placed tile's checks, and the order from here on
# goes to scan_chains_cts.txt.
if {[info exists scan_hold_order] && $scan_hold_order} {
    source [file dirname [info script]]/../lib/scan_hold.tcl
    scan_hold_restitch scan_in* scan_out* $build/scan_chains_cts.txt
}
report_stage cts_tree ss

# repair behind the tree
# Setup is repaired to 0 ps at 833 ps, with slack beyond it given back for area. A margin of 30 ps, as at
# 938 ps, took the tile to 59.3% after the tree, and 10 ps to 58.7%, over the 58.5% bound.
repair_design -case_ports
set_opt_config -spend_slack 1
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts ss
report_stage cts_fast ff
report_clock_skew > $reports/cts_skew.rpt

global_connect
write_db $::env(FLOW_OUT)
