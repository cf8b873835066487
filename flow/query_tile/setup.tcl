# Query tile: kit views, constraints and the settings that every stage shares

set design query_tile
set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/pins.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/spares.tcl
source [file dirname [info script]]/../lib/clock_trim.tcl

# outline
# The core is sized from the frozen tile's cell area after clock tree synthesis and its repair, taps
# included and fill left out, at the specification's 58% utilization. What routing adds later, hold
# buffers included, comes on top of that. A trial layout may give its own area in FLOW_TILE_CELL_AREA.
set tile_cell_area 2458.0
if {[info exists ::env(FLOW_TILE_CELL_AREA)] && $::env(FLOW_TILE_CELL_AREA) ne ""} {
    set tile_cell_area $::env(FLOW_TILE_CELL_AREA)
}
set tile_utilization 0.58
set tile_aspect [expr {105.0 / 58.0}]
set row_height 0.270
set site_width 0.054
set core_margin_x [expr {10 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
set core_area [expr {$tile_cell_area / $tile_utilization}]
set core_rows [expr {int(ceil(sqrt($core_area * $tile_aspect) / $row_height))}]
set core_sites [expr {int(ceil($core_area / ($core_rows * $row_height) / $site_width))}]
set die_width [expr {$core_sites * $site_width + 2 * $core_margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]

# layers
set pin_layer M4
set supply_layer M5
set signal_layers M2-M5
set clock_layers M4-M5

# cells
set tap_cell TAPCELL_ASAP7_75t_L
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set scan_flop_pattern SDFH*_ASAP7_75t_*
set scan_gate_cell AND2x2_ASAP7_75t_L
set dont_use {
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDFL* *x1p*_ASAP7* *xp*_ASAP7*
}
set scan_chains 2

# spare islands
# Fifteen islands on a grid of three columns by five rows leave every point of the core within 12 um of
# one. Their mix follows the tile's own logic, and the middle row, level with the clock and stall pins,
# also holds a clock gate and a stronger buffer.
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_columns 3
set spare_rows 5
set spare_cells {
    SDFHx1_ASAP7_75t_L@clk INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    OAI22x1_ASAP7_75t_L AO32x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}
set spare_middle_cells {ICGx1_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set spare_middle_row 2

# placement
set place_density 0.62

# clock tree, built on M4 and M5 with strong buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_gate_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 40
# Leaves are trimmed to 2.5 ps about the mean late arrival, which leaves 5.5 ps of the 10.5 ps aim for the
# change from placement estimates to extracted wires. At 833 ps the repairs behind the tree move more
# cells, and with a band of 3.5 ps the routed tile read 12.5 ps. A step is one drive size, finer than the
# tree's own cells, because a whole size (BUFx12f to BUFx6f) took long leaves from 3 to 8 ps off the mean.
set clock_leaf_band 2.5
set clock_leaf_sizes {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
        BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
# The routed tile's clock cells are then swapped between LVT and SLVT until the spread of the registers'
# arrivals on the extracted wires is at most 9.5 ps, which the flow's extraction reads 0.5 to 0.8 ps wider
# than sign-off's.
set clock_flavor_target 9.5
set clock_pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set hold_margin 5
# Hold is repaired with the kit's delay cells, which the general list bars with every other weak cell.
# On the scan hops, where most hold repair lands, they give the delay in less area than a BUFx2, and the
# tile at 833 ps has only about 11 um2 left under its utilization bound after the tree.
set hold_cells HB*xp67_ASAP7_75t_*
# Hold inside the tile reads a few ps worse in flat timing than alone, so routing repairs hold to a wider
# margin. Its buffers come on top of the outline's 58%.
set route_hold_margin 12

# A variant's own settings come last and replace any of the above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# kit views, slow and fast corners
set slow_libraries $::env(FLOW_LIBS_SLOW)
set fast_libraries $::env(FLOW_LIBS_FAST)
set func_sdc $::env(FLOW_SDC)

proc read_libraries {} {
    define_corners ss ff
    foreach library $::slow_libraries { read_liberty -corner ss $library }
    foreach library $::fast_libraries { read_liberty -corner ff $library }
}

proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells $::hold_cells]
}

proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    read_lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# A later stage starts from the database that the one before wrote.
# The flow leaves scan_en free, so that repairs also see the shift paths into the scan inputs, and
# sign-off holds it in each mode by the case analysis of that mode's constraints.
proc read_stage {database} {
    read_libraries
    read_db $database
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    # Repairs that give slack back for area also take out port buffers that gain no time, and sign-off
    # wants a buffer between every port and the logic.
    set_opt_config -keep_port_buffers 1
}
