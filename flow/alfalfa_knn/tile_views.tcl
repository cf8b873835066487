# Alfalfa-KNN top: the tile's LEF and one corner's timing view, from a tile database
# The top's CI places the top before the tile is routed, so it reads views of the placed tile. Their
# pins and outline are fixed at the tile's floorplan and agree with the final LEF, and the clock is
# ideal inside them, so they have no clock-tree latency. With TILE_EXTRACT the database is a routed
# one, and the view has its extracted wires and propagated tree.

set platform $::env(PLATFORM_DIR)
set views $::env(TILE_VIEWS_OUT)
set corner $::env(TILE_VIEW_CORNER)
file mkdir $views
set_thread_count $::env(TOP_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set kit_corner [string toupper $corner]
foreach flavor {LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${kit_corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_db $::env(TILE_DB)

# The view is written without driving cells, which would count into every arc, and with scan_en free,
# so that the scan outputs keep their arcs for the top's shift mode.
set channel [open $::env(TILE_SDC)]
set constraints [lsearch -all -inline -not -regexp [split [read $channel] \n] \
  {^\s*(set_driving_cell|set_case_analysis)}]
close $channel
set view_sdc $views/query_tile_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $constraints \n]
close $channel
read_sdc $view_sdc

source $platform/setRC.tcl
if {[info exists ::env(TILE_EXTRACT)]} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name query_tile_$corner $views/query_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/query_tile.lef
}
