# Tile utilization after the clock tree: placed standard cells and taps over the core, fill left out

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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  if {![$inst isPlaced]} continue
  incr cells
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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
puts [format "%s tile utilization: %.2f%% (%.1f um2 of %d cells, %d of them taps, in a core of %.1f um2), %s the %s%% target, limit %s%%" \
  $verdict $utilization $cell_area $cells $taps $core_area $against $target $limit]
exit [expr {$verdict eq "FAIL"}]
