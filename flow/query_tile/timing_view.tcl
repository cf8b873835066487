# Query tile timing view of one corner, for the top level
# Each corner is written in a session of its own, since with several corners loaded the views take the
# slow corner's clock-to-output. The constraints are read without their driving cells, which would
# otherwise be counted into every arc of the view.

source [file dirname [info script]]/setup.tcl
set corner $::env(FLOW_VIEW_CORNER)
foreach library $::env(FLOW_VIEW_LIBS) { read_liberty $library }
read_db $::env(FLOW_IN)

set views $::env(FLOW_VIEWS)
set channel [open $func_sdc]
set constraints [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_sdc $views/$design.views.sdc
set channel [open $view_sdc w]
puts $channel [join $constraints \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
