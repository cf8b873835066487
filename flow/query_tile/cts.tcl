# Query tile clock tree and its timing repair

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)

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
estimate_parasitics -placement
report_stage cts_tree ss

# repair behind the tree
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts ss
report_stage cts_fast ff
report_clock_skew > $reports/cts_skew.rpt

global_connect
write_db $::env(FLOW_OUT)
