# Alfalfa-KNN top: spine placement inside its fence

set start_db $::env(TOP_RESULTS)/alfalfa_knn_floorplan.odb
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/grid.tcl
source $::env(TOP_FLOW_DIR)/../lib/scan_top.tcl
source $::env(TOP_FLOW_DIR)/../lib/spares.tcl

# tie cells
# Every tied tile pin gets its own tie cell. The ties join no region, so each is placed beside its pin.
repair_tie_fanout

# scan swap
# The swap comes ahead of the fence, because a swapped flop is a new instance.
set scan_flop_pattern SDFH*_ASAP7_75t_*
scan_swap DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L scan_en
global_connect

# spare islands
# The spine's logic is spread over the whole spine by its fence, so its islands stand on a grid of two
# columns by three rows above the keep-out and in the two strips beside it. The two southern islands of
# the east column also hold an hclk flop, nearest the AHB-Lite registers. Each far end of a chain, where
# the top turns the drain command round through tie cells and wires, gets a small island of gates beside
# the loop-back pins, without a flop, since no clock tree of the top reaches the die's edge. Islands are
# fixed before global placement, so that the placer works around them.
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_gates {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
set spare_spine [list SDFHx1_ASAP7_75t_L@clk {*}$spare_gates OAI22x1_ASAP7_75t_L AO32x1_ASAP7_75t_L AO22x1_ASAP7_75t_L]
set spare_west [list {*}$spare_spine XOR2x1_ASAP7_75t_L]
set spare_east [list {*}$spare_spine XNOR2x1_ASAP7_75t_L]
set spare_islands [spare_grid spine $spine_x0 $keepout_y1 $spine_x1 $spine_y1 2 3]
lappend spare_islands [list keepoutw [expr {($spine_x0 + $keepout_x0) / 2}] [expr {($keepout_y0 + $keepout_y1) / 2}]]
# In release 1.4 the spine places no register beside the middle of the keep-out's east side, and the east
# island's flop sat 11 um from the nearest one. That island stands three quarters of the way up the keep-out,
# level with the broadcast head's lowest registers.
lappend spare_islands [list keepoute [expr {($keepout_x1 + $spine_x1) / 2}] [expr {$keepout_y0 + ($keepout_y1 - $keepout_y0) * 3 / 4}]]
foreach island $spare_islands {
  lassign $island name x y
  set cells [expr {[string match *c1 $name] || $name eq "keepoute" ? $spare_east : $spare_west}]
  if {$name in {spiner0c1 spiner1c1}} { lappend cells SDFHx1_ASAP7_75t_L@hclk }
  if {[string match spiner1c* $name]} { lappend cells ICGx1_ASAP7_75t_L }
  spare_island $name $x $y $cells
}
set row_halo_x 1.08
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "query_tile"} continue
  set box [$inst getBBox]
  set heights {}
  foreach iterm [$inst getITerms] {
    if {![string match drain_in_kind* [[$iterm getMTerm] getName]] && ![string match bcast_out_kind* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    lappend heights [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  }
  set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  if {[$box xMin] == [microns $x_margin]} {
    set x [expr {($x_margin - $row_halo_x) / 2}]
  } elseif {[$box xMax] == [microns [expr {$die_width - $x_margin}]]} {
    set x [expr {$die_width - ($x_margin - $row_halo_x) / 2}]
  } else {
    continue
  }
  spare_island [regsub {^u_tile_} [$inst getName] loop] $x $y [list {*}$spare_gates AO22x1_ASAP7_75t_L]
}
global_connect
file mkdir $results/reports
spare_report $results/reports/spares.rpt

# spine fence
# Every cell of the top's own logic is fenced into the spine, and the channels stay free for the
# repeaters that later steps add there. The list output's registers are fenced into a strip at the
# north end of the spine, the nearest place to the list pins on the north edge, because their port
# paths also cross tile (2,2) and have no time left for the length of the spine. The strip is as tall
# as their area needs at the spine's own fill. Both fences are inclusive, so that other spine logic
# may share the strip and fill its corners, which an exclusive strip left as plain gaps wider than a
# channel.
set fabric_flops [dict create]
foreach name [spine_order $scan_flop_pattern hclk] { dict set fabric_flops $name 1 }
set logic_area 0.0
set list_area 0.0
set spine_cells {}
set list_cells {}
set fabric_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  if {[string match TIE* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  if {[string match u_list_out.* [$inst getName]]} {
    lappend list_cells $inst
    set list_area [expr {$list_area + $area}]
  } elseif {[dict exists $fabric_flops [$inst getName]]} {
    lappend fabric_cells $inst
  } else {
    lappend spine_cells $inst
  }
}

# spine density
# The target equals the spine's own fill, so that its logic spreads evenly over the whole spine and
# leaves no plain gap wider than a channel. The overflow target is 2%, because at the usual 10% or at
# 5% the placer can leave a hole of more than 12 um in a corner of the spine.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_spine* [$inst getName]] && ![string match spare_keepout* [$inst getName]]} continue
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set spine_area [expr {($spine_x1 - $spine_x0) * ($spine_y1 - $spine_y0) - $keepout_size * $keepout_size - $spare_area}]
set spine_fill [expr {$logic_area / $spine_area}]
set density [expr {min(0.9, $spine_fill)}]
puts [format "spine: %.0f um2 of logic in %.0f um2, fill %.3f, target density %.3f" \
  $logic_area $spine_area $spine_fill $density]

set row_height 0.27
set list_strip [expr {ceil($list_area / $spine_fill / ($spine_x1 - $spine_x0) / $row_height) * $row_height}]
set list_y0 [expr {$spine_y1 - $list_strip}]
puts [format "spine: list output registers %.0f um2 in the north %.2f um" $list_area $list_strip]
set spine [odb::dbRegion_create $block spine]
$spine setRegionType INCLUSIVE
odb::dbBox_create $spine [microns $spine_x0] [microns $spine_y0] [microns $spine_x1] [microns $spine_y1]
foreach inst $spine_cells { $spine addInst $inst }
set list_region [odb::dbRegion_create $block list_output]
$list_region setRegionType INCLUSIVE
odb::dbBox_create $list_region [microns $spine_x0] [microns $list_y0] [microns $spine_x1] [microns $spine_y1]
foreach inst $list_cells { $list_region addInst $inst }

# fabric flops
# The hclk flops are fenced into two boxes east of the two east islands, so that each island's hclk spare
# flop has a flop of its clock within reach and its clk spare keeps the clk flops west of it. Placed with the
# rest of the spine at 833 ps, the nearest hclk flop ended 13.7 um from the northern island's spare. Fenced
# into one box between the two islands they all crowded its north end, 26.9 um from the southern island's,
# and in boxes across the whole east half about each island they pushed the clk flops 9 um from its clk spare.
set fabric_region [odb::dbRegion_create $block fabric_flops]
$fabric_region setRegionType INCLUSIVE
foreach island $spare_islands {
  lassign $island name x y
  if {$name ni {spiner0c1 spiner1c1}} continue
  odb::dbBox_create $fabric_region [microns [expr {$x + 2.0}]] [microns [expr {$y - 8.0}]] \
    [microns $spine_x1] [microns [expr {$y + 8.0}]]
}
foreach inst $fabric_cells { $fabric_region addInst $inst }
puts [format "spine: %d hclk flops fenced about the east islands" [llength $fabric_cells]]

global_placement -density $density -overflow 0.02

# scan stitching
# The spine's clk flops are cut into sixteen shares from south to north, and share i leads into tile i,
# so tiles in row 0 take the southern shares. The hclk flops form the last chain.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "query_tile"} continue
  $inst getName
}]]
set main_shares {}
foreach share [share_out [spine_order $scan_flop_pattern clk] [llength $tiles]] tile $tiles {
  lappend main_shares [list $share $tile]
}
stitch_top $main_shares [spine_order $scan_flop_pattern hclk] $::env(TILE_SCAN_CHAINS) scan_en \
  AND2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L $results/scan_chains.txt
foreach inst [$block getInsts] {
  if {[string match scan_out_* [$inst getName]]} { $spine addInst $inst }
}
# The repair below may remap a chain's output gate into a cell of a new name, which the chain checks and the
# scan bench then cannot find, so the gates and their buffers stay as stitched.
set_dont_touch [get_cells {scan_out_gate_* scan_out_buffer_*}]
global_connect
detailed_placement

# repair
# The fences have served placement, and they come off so that repeaters can stand on the paths that
# they serve, in the spine or in the channels.
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
# scan_en is left free here, so that the shift paths are repaired too and it gets its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports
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
