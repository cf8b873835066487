# Alfalfa-KNN top: slot grid, tiles, keep-out, rows and pins

source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/grid.tcl

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# row cuts
# A row is cut where it crosses a box, and rows that only touch the box are cut too, because their
# outer rail would run inside it.
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut [odb::Rect [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [$cut yMin] || [$box yMin] > [$cut yMax]} continue
    if {[$box xMax] <= [$cut xMin] || [$box xMin] >= [$cut xMax]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_x0 [$box xMin]
    set row_y0 [$box yMin]
    set west_sites [expr {([$cut xMin] - $row_x0) / $site_width}]
    set east_x [expr {$row_x0 + int(ceil(double([$cut xMax] - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y0 $orientation HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y0 $orientation HORIZONTAL $east_sites $site_width
    }
  }
}

# keep-out
# Rows stop a halo short of the keep-out. The halo is widened where needed, so that each strip of spine
# beside the keep-out is at least half a micron narrower than a channel between its end caps. No plain
# gap there is then wider than a channel, however the logic is placed.
set site_width 0.054
set row_halo_x 1.08
set row_halo_y 0.81
set strip_width [expr {($tile_width - $keepout_size) / 2}]
set strip_excess [expr {$strip_width - $channel + 0.5}]
set keepout_halo [expr {max($row_halo_x, ceil($strip_excess / $site_width) * $site_width)}]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
cut_rows_across [expr {$keepout_x0 - $keepout_halo}] $keepout_y0 [expr {$keepout_x1 + $keepout_halo}] $keepout_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]
}

# escape
# The rows below the keep-out stop a halo short of the escape, and M1 to M7 are barred over it, so that
# neither cells nor the block's wires, supply rails and straps included, enter it.
create_blockage -region [list $escape_x0 $escape_y0 $escape_x1 $escape_y1]
cut_rows_across [expr {$escape_x0 - $row_halo_x}] $escape_y0 [expr {$escape_x1 + $row_halo_x}] $escape_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [microns $escape_x0] [microns $escape_y0] [microns $escape_x1] [microns $escape_y1]
}

# tile slots
# Tiles are numbered row by row from the south-west corner, skipping the spine. Tiles in the west
# chains are mirrored about the vertical axis, so that their upstream pins face the spine.
set tile_slots {}
set number 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {$column == $spine_column && $row < 2} continue
    dict set tile_slots $number [list $column $row]
    incr number
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "query_tile"} continue
  set name [$inst getName]
  if {![regexp {^u_tile_([0-9]+)$} $name -> number]} {
    error "tile instance $name does not follow u_tile_N"
  }
  lassign [dict get $tile_slots $number] column row
  set orientation [expr {$column <= $spine_column ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [slot_x $column] [slot_y $row]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows and taps
# The rows are split one site outside the spine's west and east edges, so that end caps mark where
# the channels beside it begin. The tap cell ends no row that abuts another.
cut_rows_across [expr {$spine_x0 - $site_width}] $spine_y0 $spine_x0 $spine_y1
cut_rows_across $spine_x1 $spine_y0 [expr {$spine_x1 + $site_width}] $spine_y1
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# pins
# Every signal pin stands where release 1.0 placed it, so that the cluster's floorplan on that abstract holds:
# the candidate and query streams on the west edge at the height of row 1, the lists on the north edge over
# the spine, AHB-Lite on the east edge at row 1, and clock, reset and scan on the south edge beside the
# keep-out. The plan is read off the released abstract by pin_plan.py, and a variant's is mapped from it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set plan [open $::env(TOP_PIN_PLAN)]
set planned 0
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "floorplan: the pin plan names $name, which the netlist does not have" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
  incr planned
}
close $plan
set signal_ports [llength [get_ports -quiet *]]
if {$planned != $signal_ports} { error "floorplan: the pin plan places $planned of $signal_ports ports" }

# supply grid
source $::env(TOP_FLOW_DIR)/power.tcl

write_db $results/alfalfa_knn_floorplan.odb
write_def $results/alfalfa_knn_floorplan.def
puts [format "floorplan: die %.3f x %.3f um, slot pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  $die_width $die_height $column_pitch $row_pitch [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts [format "floorplan: escape %.3f %.3f %.3f %.3f um" $escape_x0 $escape_y0 $escape_x1 $escape_y1]
