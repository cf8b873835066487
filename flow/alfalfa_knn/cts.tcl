# Alfalfa-KNN top: clock trees for clk and hclk, and timing repair behind them

set start_db $::env(TOP_RESULTS)/alfalfa_knn_placed.odb
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/grid.tcl
source $::env(TOP_FLOW_DIR)/../lib/report.tcl
source $::env(TOP_FLOW_DIR)/../lib/spares.tcl
source $::env(TOP_FLOW_DIR)/../lib/clock_trim.tcl
unset_case_analysis [get_ports scan_en]
set reports $results/reports
file mkdir $reports

# clock trees
# The trunks run on M6 and M7 over the tiles, so the estimate uses M6. The tree builder takes each
# tile's clock-pin-to-register latency from its Liberty as insertion delay, so the spine's registers
# come out delayed by as much. The trunk nets run 80 to 190 um to three or four loads, and BUFx16f and
# BUFx24 drive them with sharper edges: the tile clock pins then spread 9.7 ps instead of 15.3 ps.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_skew 20
set ::clock_tree_built 1
spare_clock_flops

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spine pull-in
# Balanced against the tiles' latest registers, the spine's registers came 15 ps after the tiles' mean in
# flat timing, and the block's worst-case skew read 84.9 ps against the 80 ps aim. The spine's latest
# register is brought to the tiles' earliest register (the view's min_clock_tree_path, middle entry) plus
# the tile's own skew aim of 10.5 ps after the mean tile clock pin (clock_trim.tcl).
set channel [open $::env(TILE_LIB_SLOW)]
set text [read $channel]
close $channel
if {![regexp {timing_type : min_clock_tree_path;[^v]*values\("([^"]*)"} $text -> values]} {
  error "cts: no min_clock_tree_path in $::env(TILE_LIB_SLOW)"
}
set values [split $values ,]
set tile_earliest [lindex $values [expr {[llength $values] / 2}]]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == query_tile"] -filter "name == clk"]
set tile_pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $tile_pins { get_property $pin arrival_max_rise }]] /
  [llength $tile_pins]}]
pull_spine_registers clk $tile_pins {estimate_parasitics -placement} \
  [expr {$tile_pin_mean + $tile_earliest + $spine_register_reach}]

# spine push-out
# The derivative's spine spreads about 70 ps by itself, and its earliest registers set the block's worst case
# against the tiles' latest. Where a variant sets spine_register_spread, the spine's registers are held
# within that span before the latest tile register (the view's max_clock_tree_path, middle entry, after the
# latest tile clock pin).
if {[info exists spine_register_spread]} {
  if {![regexp {timing_type : max_clock_tree_path;[^v]*values\("([^"]*)"} $text -> values]} {
    error "cts: no max_clock_tree_path in $::env(TILE_LIB_SLOW)"
  }
  set values [split $values ,]
  set tile_latest [lindex $values [expr {[llength $values] / 2}]]
  set tile_pin_latest [lindex [lsort -real [lmap pin $tile_pins { get_property $pin arrival_max_rise }]] end]
  push_spine_registers clk $tile_pins {estimate_parasitics -placement} \
    [expr {$tile_pin_latest + $tile_latest - $spine_register_spread}] $spine_push_sizes
}

report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency >> $reports/cts_skew.rpt
report_stage cts_tree ss

# main reset synchronizer
# rst_n reaches the reset pipeline's first register, whose clock comes some 30 ps after the port's
# reference register at FF, and the synchronous resets of config_receive's registers, clocked some 50 ps
# before it at SS. Hold cells on the port's shared net took the second's setup, so the first gets a net
# of its own, where the hold repair pads it alone. Timed flat, the port counts from a tile register that
# shares less of the tree with it, and the path had 8 ps less hold than alone, so two delay cells go in
# ahead of the repair.
foreach stage {0 1} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins {u_reset_pipe.spine_rst_n$_DFF_P_/D}] \
    -buffer_name hold_spine_rst_n_$stage -net_name spine_rst_n_hold_$stage
}

# repair behind the tree
repair_design -case_ports
# Setup is repaired to 90 ps. Every port path of the spine pays about 37 ps of OCV on the 370 ps clock
# insertion, and at 0 ps the port paths into u_list_out and u_config_receive ended at +62 ps.
repair_timing -setup -setup_margin 90
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts ss
report_stage cts_fast ff

global_connect
write_db $results/alfalfa_knn_cts.odb
