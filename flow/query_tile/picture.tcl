# Query tile layout picture from a DEF

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(PICTURE_DEF)

# Only the layers that are asked for are shown, so that the M5 straps do not hide the cells.
foreach layer [[ord::get_db_tech] getLayers] {
    catch {gui::set_display_controls "Layers/[$layer getName]" visible false}
}
foreach layer [split $::env(PICTURE_LAYERS) ,] {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# lanes in two colors, spare islands in a third
# Only the cells that keep their lane's name are colored, which leaves most logic gates grey.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[([01])} $name -> lane]} { gui::highlight_inst $name $lane }
    if {[string match spare_* $name]} { gui::highlight_inst $name 2 }
}

# The die box is given, since without an area the image is not written.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area $::env(PICTURE_PNG)
