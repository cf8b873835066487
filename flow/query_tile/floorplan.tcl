# Query tile floorplan: outline, rows, tracks, pins, taps and supply grid

source [file dirname [info script]]/setup.tcl

read_libraries
read_kit_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl

# outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %d rows of %d sites" $die_width $die_height $core_rows $core_sites]

# pins
# West is upstream (spine side), east downstream. From south to north: the lower half of the drain
# beat, the drain kind and tag, the broadcast beat with the clock, reset, stall, identity and scan pins in
# its middle, and the upper half of the drain beat. Every chain pin shares its height with its partner on
# the other edge, and the clock and stall enter at mid-height to reach both lanes alike.
set drain_slots [pair_slots drain_out_data* drain_in_data*]
set bcast_slots [pair_slots bcast_in_data* bcast_out_data*]
set slots [lrange $drain_slots 0 63]
lappend slots {*}[pair_slots drain_out_kind* drain_in_kind*]
lappend slots {*}[pair_slots drain_out_tag* drain_in_tag*]
lappend slots {*}[pair_slots bcast_in_kind* bcast_out_kind*]
lappend slots {*}[lrange $bcast_slots 0 31]
foreach pattern {tile_id* rst_n scan_en scan_in* clk stall scan_out*} {
    foreach name [ports_by_index $pattern] { lappend slots [list $name ""] }
}
lappend slots {*}[lrange $bcast_slots 32 end]
lappend slots {*}[lrange $drain_slots 64 end]
set named [lsearch -all -inline -not -exact [concat {*}$slots] ""]
set ports [lmap port [get_ports *] { get_full_name $port }]
if {[lsort $named] ne [lsort $ports]} { error "floorplan: the pin slots do not hold every port once" }
place_edge_slots $slots $pin_layer 1.0 [expr {$die_height - 1.0}]

# taps
# The kit allows 30 um from any cell to a tap; 25 leaves room at the row ends.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# supply grid
source [file dirname [info script]]/pdn.tcl

# spare islands
# They are fixed before global placement, so that the placer works around them.
set core [[ord::get_db_block] getCoreArea]
foreach island [spare_grid "" [spare_microns [$core xMin]] [spare_microns [$core yMin]] \
        [spare_microns [$core xMax]] [spare_microns [$core yMax]] $spare_columns $spare_rows] {
    lassign $island name x y
    set cells $spare_cells
    if {[string match r${spare_middle_row}c* $name]} { lappend cells {*}$spare_middle_cells }
    spare_island $name $x $y $cells
}
global_connect
spare_report $reports/spares.rpt

write_db $::env(FLOW_OUT)
