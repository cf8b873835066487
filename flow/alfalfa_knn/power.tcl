# Alfalfa-KNN top: supply mesh on M8 and M9 over rails, spine straps and tile straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh and spine straps
# The M9 straps are 1.6 um wide on a 20 um pitch, VDD centered 10 um and VSS 20 um from the origin, so
# that bump points 40 um apart for each rail land on straps of their own net.
set mesh_width 1.6
set mesh_pitch 20.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# The M8 straps run in VDD and VSS pairs on a tenth of the row pitch, 1.0 um apart (the LEF's spacing
# for long wires), so that every tile row's center line lies midway in a pair. Sign-off takes a tile's
# current at its center, and the tiles' M5 straps are only 0.12 um wide (3.9 ohm/um), so every micron
# of M5 between that line and the nearest stack adds to the drop.
set m8_pitch [expr {$row_pitch / 10}]
set m8_spacing 1.0
set tile_center [expr {[slot_y 0] + $tile_height / 2}]
set m8_offset [expr {fmod($tile_center - $mesh_width / 2 - $m8_spacing / 2, $m8_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 10.0 \
  -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacked vias through M6 and M7 get a wider cut pitch, because the stock arrays break the V6 spacing rule.
# They also stop at eight rows. A stack as tall as the M8 strap leaves an M6 patch of 1.5 um, over the
# 0.64 um that M6 allows across, and its end cuts on V7 lose their M7 enclosure.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
# The M8 to M9 arrays need a wider cut pitch too, or the merged layout fails its wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile brings its supply up on M5 straps, which the mesh reaches through via stacks from M8, held to
# eight rows as in the top grid.
define_pdn_grid -name tiles -macro -cells query_tile -voltage_domains CORE -halo {0.9 0.54 0.9 0.54}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
