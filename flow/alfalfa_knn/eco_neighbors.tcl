# Alfalfa-KNN top ECO: neighbor skew on the broadcast and drain chains, and the spread of the tile clock pins
# Each tile's clock pin has a leaf buffer of its own, whose size moves that tile alone. The leaves are sized
# so that no two neighbors on a chain lie further apart than the aim, and then so that the tile clock pins
# spread least, since the block's worst-case skew runs from the earliest tile's earliest register to the
# latest tile's latest. The arrivals are the slow corner's, on the extracted wires.

# The hop budgets allow 10 ps between neighbors at sign-off. The flow's extraction has put a pair up to
# 3.1 ps closer than sign-off's (u_tile_7 and u_tile_8 in release 1.2; the clock correlation of the top
# gives the offsets of each layout), so the aim leaves that much.
set neighbor_target 10.0
set signoff_offset 3.1
set neighbor_aim [expr {$neighbor_target - $signoff_offset}]
set sizes {
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set chains {
  {u_tile_1 u_tile_0} {u_tile_2 u_tile_3 u_tile_4} {u_tile_6 u_tile_5} {u_tile_7 u_tile_8 u_tile_9}
  {u_tile_12 u_tile_11 u_tile_10} {u_tile_13 u_tile_14 u_tile_15}
}
set pairs {}
foreach chain $chains {
  foreach near [lrange $chain 0 end-1] far [lrange $chain 1 end] { lappend pairs [list $near $far] }
}

proc leaf_driver {tile} {
  set net [[[ord::get_db_block] findInst $tile] findITerm clk]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: no driver on the clock of $tile"
}

proc late {tile} { get_property [get_pins $tile/clk] arrival_max_rise }
proc gap {pair} { expr {abs([late [lindex $pair 0]] - [late [lindex $pair 1]])} }

set tiles [lsort -unique [concat {*}$chains]]
proc pin_spread {} {
  set arrivals [lmap tile $::tiles {late $tile}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# The cost is what the pairs lie past the aim, weighted far above the spread of the pins.
proc cost {} {
  set over 0.0
  foreach pair $::pairs { set over [expr {$over + max(0.0, [gap $pair] - $::neighbor_aim)}] }
  expr {100.0 * $over + [pin_spread]}
}

# Each round tries every size on every tile's leaf and keeps the one of least cost, tile by tile. On the
# routed wires a size's delay does not follow its drive, since each size meets the wire at other pin
# shapes, so every size is timed rather than stepped.
set eco_cells {}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach tile $tiles {
    set driver [leaf_driver $tile]
    set master [[$driver getMaster] getName]
    if {[lsearch -exact $sizes $master] < 0} continue
    set best $master
    set best_cost [cost]
    foreach size $sizes {
      if {$size eq $master} continue
      $driver swapMaster [[ord::get_db] findMaster $size]
      set trial [cost]
      if {$trial < $best_cost - 0.05} {
        set best $size
        set best_cost $trial
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} {
      incr changed
      if {[lsearch -exact $eco_cells $driver] < 0} { lappend eco_cells $driver }
      puts [format "eco: %s of %s from %s to %s, cost %.1f, tile clock pins %.1f ps apart" [$driver getName] $tile \
        $master $best $best_cost [pin_spread]]
    }
  }
  if {!$changed} break
}
foreach pair $pairs {
  puts [format "eco: %s and %s %.1f ps apart" {*}$pair [gap $pair]]
}
puts [format "eco: tile clock pins %.1f ps apart" [pin_spread]]
