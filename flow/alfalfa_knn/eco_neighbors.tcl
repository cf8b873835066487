# Alfalfa-KNN top ECO: neighbor skew on the broadcast and drain chains
# Each tile's clock pin has a leaf buffer of its own. Where two neighbors on a chain arrive further apart
# than the aim, the earlier tile's leaf buffer is made one size weaker, which delays that tile alone. A
# stronger buffer on the later tile does not serve, because its larger input slows the branch above it.
# The arrivals are the slow corner's, on the extracted wires.

set neighbor_aim 9.0
set weaker {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set chains {
  {u_tile_1 u_tile_0} {u_tile_2 u_tile_3 u_tile_4} {u_tile_6 u_tile_5} {u_tile_7 u_tile_8 u_tile_9}
  {u_tile_12 u_tile_11 u_tile_10} {u_tile_13 u_tile_14 u_tile_15}
}

proc leaf_driver {tile} {
  set net [[[ord::get_db_block] findInst $tile] findITerm clk]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: no driver on the clock of $tile"
}

set eco_cells {}
foreach chain $chains {
  foreach near [lrange $chain 0 end-1] far [lrange $chain 1 end] {
    set near_late [get_property [get_pins $near/clk] arrival_max_rise]
    set far_late [get_property [get_pins $far/clk] arrival_max_rise]
    if {abs($near_late - $far_late) <= $neighbor_aim} continue
    set earlier [expr {$near_late < $far_late ? $near : $far}]
    set driver [leaf_driver $earlier]
    set master [[$driver getMaster] getName]
    if {![dict exists $weaker $master]} {
      puts [format "eco: %s and %s differ by %.1f ps, and %s is already the weakest" $near $far \
        [expr {abs($near_late - $far_late)}] $master]
      continue
    }
    if {[lsearch -exact $eco_cells $driver] >= 0} continue
    $driver swapMaster [[ord::get_db] findMaster [dict get $weaker $master]]
    lappend eco_cells $driver
    puts [format "eco: %s and %s differ by %.1f ps, %s of %s from %s to %s" $near $far \
      [expr {abs($near_late - $far_late)}] [$driver getName] $earlier $master [dict get $weaker $master]]
  }
}
