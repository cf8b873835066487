# Alfalfa-KNN top: layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Supply layers are shown only where asked, since the rails hide the cells.
foreach layer [[ord::get_db_tech] getLayers] {
  catch {gui::set_display_controls "Layers/[$layer getName]" visible false}
}
foreach layer [split [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}] ,] {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Blockages/*" visible true

# nets to pick out, for example those of a metal revision
foreach pattern [split [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}] ,] {
  select -type Net -name $pattern -highlight 0
}

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.5}]
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -resolution $resolution -area [split $::env(PICTURE_AREA) ,] $::env(PICTURE_PNG)
} else {
  save_image -resolution $resolution $::env(PICTURE_PNG)
}
