# Query tile supply grid
# Followpins on M1 and M2 and straps on M5, which also carry the supply pins. The top reaches the M5
# straps through via stacks from its M8 and M9 mesh, so the tile keeps M5 as its highest layer.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps every 2.7 um: lane 1's distance pipeline, packed against the west edge in release 1.4, drew
# 55 uW within 3 um of a node midway between straps 5.4 um apart, and the thin M1 and M2 rails between
# them gave that node the tile's worst drop (0.23%).
set strap_pitch 2.7
add_pdn_stripe -grid tile -layer $supply_layer -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3

# east end pair
# The regular pairs stop short of the east row ends (4.8 um at a 5.4 um pitch, 2.1 um at 2.7 um), so those
# ends hang from one side on the thin M1 and M2 rails. One more pair two thirds into that gap, on the M5
# track pitch, feeds them from both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set last_offset [expr {0.3 + floor(($core_width - 0.3) / $strap_pitch) * $strap_pitch}]
set track 0.048
set end_offset [expr {$last_offset + round(($core_width - $last_offset) * 2 / 3 / $track) * $track}]
add_pdn_stripe -grid tile -layer $supply_layer -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $end_offset \
    -number_of_straps 1
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $supply_layer]
pdngen
