# Tile utilization after the clock tree: placed standard cells and taps over the core, fill left out
# The bound holds the design's own cells. The spare islands are reported beside them, with the total.

set design $::env(CHECK_DESIGN)
set target $::env(CHECK_TARGET)
set limit $::env(CHECK_LIMIT)
if {![file readable $design]} {
  puts "FAIL tile utilization: cannot read $design"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set cells 0
set taps 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  if {![$inst isPlaced]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$cells == 0 || $core_area <= 0} {
  puts "FAIL tile utilization: no placed cells or no core in $design"
  exit 1
}

set utilization [expr {100.0 * $cell_area / $core_area}]
set verdict [expr {$utilization > $limit ? "FAIL" : "PASS"}]
set against [expr {$utilization > $target ? "over" : "within"}]
puts [format "%s tile utilization: %.2f%% (%.1f um2 of %d cells, %d of them taps, in a core of %.1f um2), %s the %s%% target, limit %s%%; spares %.1f um2 in %d cells, %.2f%% with them" \
  $verdict $utilization $cell_area $cells $taps $core_area $against $target $limit $spare_area $spares \
  [expr {100.0 * ($cell_area + $spare_area) / $core_area}]]
exit [expr {$verdict eq "FAIL"}]
