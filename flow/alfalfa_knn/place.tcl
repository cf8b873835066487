# Alfalfa-KNN top: spine placement inside its fence

set start_db $::env(TOP_RESULTS)/alfalfa_knn_floorplan.odb
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/grid.tcl

# tie cells
# Every tied tile pin gets its own tie cell. The ties join no region, so each is placed beside its pin.
repair_tie_fanout

# spine fence
# Every cell of the top's own logic is fenced into the spine, and the channels stay free for the
# repeaters that later steps add there.
set spine [odb::dbRegion_create $block spine]
$spine setRegionType EXCLUSIVE
odb::dbBox_create $spine [microns $spine_x0] [microns $spine_y0] [microns $spine_x1] [microns $spine_y1]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  if {[string match TIE* [$master getName]]} continue
  $spine addInst $inst
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# spine density
# The target equals the spine's own fill, so that its logic spreads evenly over the whole spine and
# leaves no plain gap wider than a channel. The overflow target is 2%, because at the usual 10% or at
# 5% the placer can leave a hole of more than 12 um in a corner of the spine.
set spine_area [expr {($spine_x1 - $spine_x0) * ($spine_y1 - $spine_y0) - $keepout_size * $keepout_size}]
set spine_fill [expr {$logic_area / $spine_area}]
set density [expr {min(0.9, $spine_fill)}]
puts [format "spine: %.0f um2 of logic in %.0f um2, fill %.3f, target density %.3f" \
  $logic_area $spine_area $spine_fill $density]

global_placement -density $density -overflow 0.02
detailed_placement

# repair
# Repeaters for the long nets out of the spine belong to no region, so they land in the channels.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# timing at placement
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
set summary [open $reports/place.rpt w]
foreach corner {ss ff} {
  set setup_slack [sta::worst_slack -max -scene $corner]
  set setup_total [sta::total_negative_slack -max -scene $corner]
  set hold_slack [sta::worst_slack -min -scene $corner]
  puts $summary [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $corner $setup_slack $setup_total $hold_slack]
}
close $summary

# stall and chain heads
# The stall register reaches every tile's stall pin in one cycle, and each chain head is a spine
# register that feeds the first tile of its chain and takes that tile's drain output back.
set chain_heads {u_tile_1 u_tile_6 u_tile_12 u_tile_13 u_tile_7 u_tile_2}
set head_cells [get_cells $chain_heads]
set head_inputs [get_pins -of_objects $head_cells -filter "direction == input && name =~ bcast_in_*"]
set head_outputs [get_pins -of_objects $head_cells -filter "direction == output && name =~ drain_out_*"]
set report $reports/stall_and_heads.rpt
set stall_pins [get_pins u_tile_*/stall]
report_checks -path_delay max -to $stall_pins -group_path_count 16 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -to $stall_pins -scene ss -format full_clock_expanded >> $report
report_checks -path_delay min -to $stall_pins -scene ff >> $report
report_checks -path_delay max -to $head_inputs -group_path_count 6 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -to $head_inputs -scene ff -group_path_count 6 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -through $head_outputs -group_path_count 6 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -through $head_outputs -scene ff -group_path_count 6 -endpoint_path_count 1 -format end >> $report

write_db $results/alfalfa_knn_placed.odb
write_def $results/alfalfa_knn_placed.def

source $::env(TOP_FLOW_DIR)/gaps.tcl
