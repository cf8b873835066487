# Alfalfa-KNN top: fill, final database, DEF, netlist and the GDS merged with the tile's

set start_db $::env(TOP_FINAL_IN)
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/../lib/report.tcl
set reports $results/reports
set final $results/final
file mkdir $final

# Every row gap gets a filler. Decaps are left out, because they can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
require_supplies
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $final/alfalfa_knn.odb
write_def $final/alfalfa_knn.def
write_verilog $final/alfalfa_knn.v
# The tile is a macro with its own GDS, which the merge copies in unchanged.
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
    $::env(TILE_GDS)] \
  $final/alfalfa_knn.gds

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage final ss
report_stage final_fast ff

# hand-off views beside the GDS
write_spef $final/alfalfa_knn.spef
write_sdc $final/alfalfa_knn.sdc

# supply pins of the abstract
# The cluster feeds the block through bumps on its M9 straps, so the abstract gives every M9 strap as a
# shape of its supply pin. These pins are added after the database, DEF and GDS are written.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
write_abstract_lef -bloat_occupied_layers $final/alfalfa_knn.lef

# openings in the abstract
# The abstract obstructs every layer over the whole die. On M1 to M7 the keep-out and its escape are left
# open, so that the cluster can route the sensor's wires through them.
source $::env(TOP_FLOW_DIR)/grid.tcl
set pieces {}
foreach band [list [list 0.0 $escape_y1 $escape_x0 $escape_x1] [list $keepout_y0 $keepout_y1 $keepout_x0 $keepout_x1]] {
  lassign $band y0 y1 x0 x1
  lappend pieces [list 0 $y0 $x0 $y1] [list $x1 $y0 $die_width $y1]
}
set channel [open $final/alfalfa_knn.lef]
set lines [split [read $channel] \n]
close $channel
set layer ""
set written {}
foreach line $lines {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend written $line
    continue
  }
  if {[regexp {^M[1-7]$} $layer] && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    if {abs($x0) < 0.01 && abs($x1 - $die_width) < 0.01} {
      lappend written [format "%sRECT  %s %s %s %.3f ;" $indent $x0 $y0 $x1 $escape_y0]
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $px0 $py0 $px1 $py1]
      }
      lappend written [format "%sRECT  %s %.3f %s %s ;" $indent $x0 $keepout_y1 $x1 $y1]
      continue
    }
  }
  lappend written $line
}
set channel [open $final/alfalfa_knn.lef w]
puts -nonewline $channel [join $written \n]
close $channel
