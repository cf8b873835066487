# Alfalfa-KNN top, metal revision 1: the ECO stage on the final database of release 1.2
# Cells, places and fill stay as they are. The edits of TOP_ECO join spares to the logic, and only the
# nets that they touch are routed again, on M2 to M4, so that every layer from V4 up stays as it was.

set start_db $::env(TOP_BASE_DB)
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/../lib/report.tcl
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage rev1_before ss
report_stage rev1_before_fast ff

# paths through the change, before and after: the two read bits, the scan input that the new flop
# drives, and afterwards the new flop itself
proc report_change {file flops} {
  set channel [open $file w]
  close $channel
  set bits [get_ports {hrdata[4] hrdata[24]}]
  set scan_in [get_pins {u_regs.u_ahb_regs.aborted$_SDFFE_PP0P_/SI}]
  foreach corner {ss ff} {
    report_checks -path_delay max -scene $corner -to $bits -group_path_count 2 -format end >> $file
    report_checks -path_delay min -scene $corner -to [concat $bits $scan_in] -group_path_count 3 -format end >> $file
    foreach flop $flops {
      report_checks -path_delay max -scene $corner -to [get_pins $flop/D] -format end >> $file
      report_checks -path_delay min -scene $corner -to [get_pins "$flop/D $flop/SI"] -format end >> $file
    }
  }
}
report_change $reports/rev1_paths_before.rpt {}

# edits
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -start_incremental
set eco_cells {}
set eco_nets {}
set eco_extended {}
set eco_temporary {}
source $::env(TOP_ECO)
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# route the touched nets
# The router's own procedure routes them alone and keeps them to their global routes' layers. Nets that
# the ECO extends keep their wire and gain the new branch; temporary pins go once the branch is drawn.
set names [lmap net [concat $eco_nets $eco_extended] {$net getName}]
source $::env(TOP_ECO_ROUTE)
route_eco_nets $names $reports/rev1_drc.rpt
foreach bterm $eco_temporary { odb::dbBTerm_destroy $bterm }
check_wiring
global_connect
write_db $results/alfalfa_knn_eco.odb

# record of the change
set channel [open $reports/rev1_change.rpt w]
puts $channel "cells [llength $eco_cells]: [lsort [lmap inst $eco_cells {$inst getName}]]"
puts $channel "nets [llength $names]: [lsort $names]"
close $channel
puts "rev1: [llength $eco_cells] spares joined, [llength $names] nets routed again"

# chain file: the new flop follows its scan predecessor on the chain, and every flop after it holds the
# scan data with the other polarity, because SDFHx1 gives only QN
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [string map {\\ {}} [[$iterm getInst] getName]] }
  }
  error "rev1: net [$net getName] has no driver"
}
set previous [driver_name $scan_previous]
set added [$flop getName]
set channel [open $::env(TOP_BASE_CHAINS)]
set chains {}
foreach line [split [string trimright [read $channel] \n] \n] {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [list $line {}]
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}
close $channel
set written {}
set inserted 0
foreach chain $chains {
  lassign $chain header body
  set at [lsearch -index 0 -exact $body $previous]
  if {$at >= 0} {
    set flipped {}
    foreach line [lrange $body [expr {$at + 1}] end] {
      lset line end [expr {![lindex $line end]}]
      lappend flipped $line
    }
    set body [concat [lrange $body 0 $at] [list [list $added [expr {![lindex $body $at end]}]]] $flipped]
    lset header 4 [expr {[lindex $header 4] + 1}]
    lset header 5 [expr {![lindex $header 5]}]
    incr inserted
  }
  lappend written [join $header " "] {*}[lmap line $body {join $line " "}]
}
if {$inserted != 1} { error "rev1: $previous is on $inserted chains of $::env(TOP_BASE_CHAINS)" }
set channel [open $results/scan_chains.txt w]
puts $channel [join $written \n]
close $channel

# timing on extracted wires
extract_parasitics -for_timing
report_stage rev1 ss
report_stage rev1_fast ff
report_change $reports/rev1_paths.rpt [$flop getName]
