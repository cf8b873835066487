# Alfalfa-KNN top: views, netlist and constraints

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)
file mkdir $results
set_thread_count $::env(TOP_THREADS)

# technology and cells
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $::env(TILE_LEF)
}

# slow and fast corners, tile last
# A report of clock arrivals loads one corner alone, since with both loaded an arrival mixes them.
set corner_views [list ss SS $::env(TILE_LIB_SLOW) ff FF $::env(TILE_LIB_FAST)]
if {[info exists ::env(TOP_CORNER)]} {
  set corner_views [lrange $corner_views {*}[expr {$::env(TOP_CORNER) eq "ss" ? {0 2} : {3 5}}]]
}
define_corners {*}[lmap {corner kit_corner tile_library} $corner_views { set corner }]
foreach {corner kit_corner tile_library} $corner_views {
  foreach flavor {LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${kit_corner}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $tile_library
}

# netlist
if {![info exists start_db]} {
  read_verilog $::env(TOP_NETLIST)
  link_design alfalfa_knn
}

read_sdc $::env(TOP_SDC)

# wire parasitics
source $platform/setRC.tcl
# The kit's wire values leave the two supply layers without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx*DC_ASAP7*}

# clock tree
# The spine's latest register may come this long after the tiles' earliest, the tile's own skew aim.
set spine_register_reach 10.5

# A variant's own settings come last and replace any of the above.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}
