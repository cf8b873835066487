# Alfalfa-KNN top timing view of one speed grade and corner, for cluster integration
# Each corner is written in a session of its own, with the tiles by their view of the same grade and corner,
# since with several corners loaded a view takes the slow corner's clock-to-output. The grade's constraints are
# read without their driving cells, which would otherwise be counted into every arc of the view.

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set kit_corner [string toupper $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
foreach flavor {LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${kit_corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $::env(VIEW_TILE_LIB)
read_def $::env(VIEW_DEF)

set channel [open $::env(VIEW_SDC)]
set constraints [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_sdc $::env(VIEW_OUT)/alfalfa_knn_$corner.views.sdc
set channel [open $view_sdc w]
puts $channel [join $constraints \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name alfalfa_knn_$corner $::env(VIEW_OUT)/alfalfa_knn_$corner.lib
