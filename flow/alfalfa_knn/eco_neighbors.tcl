# Alfalfa-KNN top ECO: neighbor skew on the broadcast and drain chains
# Each tile's clock pin has a leaf buffer of its own. While two neighbors on a chain arrive further apart
# than the aim, the earlier tile's leaf buffer is made one size weaker, which delays that tile alone, and
# the step is kept only if the pair comes closer without pushing the tile's other neighbor past the aim or
# widening the spread over all tile clock pins. Steps go one drive size at a time.
# The arrivals are the slow corner's, on the extracted wires, timed again after every step.

# The hop budgets allow 10 ps between neighbors at sign-off. The flow's extraction has put a pair up to
# 3.1 ps closer than sign-off's (u_tile_7 and u_tile_8 in release 1.2; the clock correlation of the top
# gives the offsets of each layout), so the aim leaves that much.
set neighbor_target 10.0
set signoff_offset 3.1
set neighbor_aim [expr {$neighbor_target - $signoff_offset}]
set weaker {
  BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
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

# the widest gap of the pairs that hold a tile
proc tile_gaps {tile} {
  set widest 0.0
  foreach pair $::pairs {
    if {[lsearch -exact $pair $tile] >= 0} { set widest [expr {max($widest, [gap $pair])}] }
  }
  return $widest
}

set tiles [lsort -unique [concat {*}$chains]]
proc pin_spread {} {
  set arrivals [lmap tile $::tiles {late $tile}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
set pins_aim 6.0

set eco_cells {}
set settled {}
for {set step 0} {$step < 16} {incr step} {
  set worst {}
  set worst_gap 0.0
  foreach pair $pairs {
    if {[lsearch -exact $settled $pair] >= 0} continue
    set difference [gap $pair]
    if {$difference > $worst_gap} {
      set worst_gap $difference
      set worst $pair
    }
  }
  if {$worst eq {} || $worst_gap <= $neighbor_aim} break

  lassign $worst near far
  set earlier [expr {[late $near] < [late $far] ? $near : $far}]
  set driver [leaf_driver $earlier]
  set master [[$driver getMaster] getName]
  if {![dict exists $weaker $master]} {
    puts [format "eco: %s and %s differ by %.1f ps, and %s is already the weakest" $near $far $worst_gap $master]
    lappend settled $worst
    continue
  }
  set before [tile_gaps $earlier]
  set spread [pin_spread]
  $driver swapMaster [[ord::get_db] findMaster [dict get $weaker $master]]
  set after [gap $worst]
  set others [tile_gaps $earlier]
  set wider [expr {[pin_spread] > max($spread, $pins_aim)}]
  if {$after >= $worst_gap || ($others > $neighbor_aim && $others > $before) || $wider} {
    $driver swapMaster [[ord::get_db] findMaster $master]
    puts [format "eco: %s and %s differ by %.1f ps, and %s of %s at %s gives %.1f ps (%.1f ps on the tile's pairs), so it stays" \
      $near $far $worst_gap [$driver getName] $earlier [dict get $weaker $master] $after $others]
    lappend settled $worst
    continue
  }
  if {[lsearch -exact $eco_cells $driver] < 0} { lappend eco_cells $driver }
  puts [format "eco: %s and %s differ by %.1f ps, %s of %s from %s to %s, now %.1f ps" $near $far $worst_gap \
    [$driver getName] $earlier $master [dict get $weaker $master] $after]
}
# tile clock pins
# The block's worst-case skew runs from the earliest register of the earliest tile to the latest of the
# latest, so the earliest tile's leaf is then made weaker while the spread over the pins shrinks and no
# neighbor pair of that tile passes the aim.
set stuck {}
for {set step 0} {$step < 16} {incr step} {
  set spread [pin_spread]
  if {$spread <= $pins_aim} break
  set earliest {}
  foreach tile $tiles {
    if {[lsearch -exact $stuck $tile] >= 0} continue
    if {$earliest eq {} || [late $tile] < [late $earliest]} { set earliest $tile }
  }
  if {$earliest eq {}} break
  set driver [leaf_driver $earliest]
  set master [[$driver getMaster] getName]
  if {![dict exists $weaker $master]} {
    lappend stuck $earliest
    continue
  }
  set before [tile_gaps $earliest]
  $driver swapMaster [[ord::get_db] findMaster [dict get $weaker $master]]
  set after [pin_spread]
  set others [tile_gaps $earliest]
  if {$after >= $spread || ($others > $neighbor_aim && $others > $before)} {
    $driver swapMaster [[ord::get_db] findMaster $master]
    lappend stuck $earliest
    continue
  }
  if {[lsearch -exact $eco_cells $driver] < 0} { lappend eco_cells $driver }
  puts [format "eco: tile clock pins %.1f ps apart, %s of %s from %s to %s, now %.1f ps" $spread [$driver getName] \
    $earliest $master [dict get $weaker $master] $after]
}
foreach pair $pairs {
  puts [format "eco: %s and %s %.1f ps apart" {*}$pair [gap $pair]]
}
puts [format "eco: tile clock pins %.1f ps apart" [pin_spread]]
