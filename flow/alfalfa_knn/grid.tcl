# Alfalfa-KNN top: slot grid, spine and keep-out, from the tile's outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {round($value * $::dbu)}] }

# slot grid
# Every coordinate below follows from the tile's outline and the channel width. Slot origins sit on a
# grid of 0.432 um in x (site width and M5 pitch) and 2.16 um in y (row height and M4 pitch), so that
# each tile's pins and straps stay on the top's tracks, and channels round down from 12 um.
set tile_master [[ord::get_db] findMaster query_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set channel 12.0
set x_grid 0.432
set y_grid 2.16
set columns 6
set rows 3
set column_pitch [expr {floor(($tile_width + $channel) / $x_grid) * $x_grid}]
set row_pitch [expr {floor(($tile_height + $channel) / $y_grid) * $y_grid}]
set x_margin [expr {ceil($channel / 2 / $x_grid) * $x_grid}]
set y_margin [expr {ceil($channel / 2 / $y_grid) * $y_grid}]
set die_width [expr {2 * $x_margin + ($columns - 1) * $column_pitch + $tile_width}]
set die_height [expr {2 * $y_margin + ($rows - 1) * $row_pitch + $tile_height}]

proc slot_x {column} { expr {$::x_margin + $column * $::column_pitch} }
proc slot_y {row} { expr {$::y_margin + $row * $::row_pitch} }

# spine and keep-out
# The keep-out is centered in the spine's width, about 42% of the die width from the west edge. The
# band of spine logic below it (clock entry and test logic) and the die margin add up to less than a
# channel, so the band is no plain gap even where that logic leaves it empty.
set spine_column 2
set spine_x0 [slot_x $spine_column]
set spine_x1 [expr {$spine_x0 + $tile_width}]
# The spine reaches down to the die edge, where the clock, reset and scan pins enter.
set spine_y0 0.0
set spine_y1 [expr {[slot_y 1] + $tile_height}]
set keepout_size 32.0
set keepout_floor [expr {2 * $y_grid}]
set keepout_x0 [expr {round(($spine_x0 + ($tile_width - $keepout_size) / 2) / $x_grid) * $x_grid}]
set keepout_y0 [expr {[slot_y 0] + $keepout_floor}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]


# escape from the keep-out
# The sensor and monitor leave the keep-out through a channel to the south edge that holds no cell and
# no wire of the block on M1 to M7. It is as wide as 24 signal wires on every other M7 track and a supply
# pair of 1 um wires need, with room at both sides, on the x grid and centered under the keep-out.
set escape_width [expr {14 * $x_grid}]
set escape_x0 [expr {$keepout_x0 + round(($keepout_size - $escape_width) / 2 / $x_grid) * $x_grid}]
set escape_x1 [expr {$escape_x0 + $escape_width}]
set escape_y0 0.0
set escape_y1 $keepout_y0
