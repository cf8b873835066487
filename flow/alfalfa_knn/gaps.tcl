# Alfalfa-KNN top: widest plain gap around the spine

# The spine and one channel around it are cut into squares of 0.1 um, and a square is plain when no
# cell, tile, the keep-out or its escape touches it. The widest plain gap is the side of the largest plain square, so
# a channel counts as its own width and a gap between spine cells as the smaller of its two sides.
set step 0.1
set window_x0 [expr {$spine_x0 - $channel}]
set window_x1 [expr {$spine_x1 + $channel}]
set window_y0 0.0
set window_y1 [expr {$spine_y1 + $channel}]
set columns_in_window [expr {int(ceil(($window_x1 - $window_x0) / $step))}]
set rows_in_window [expr {int(ceil(($window_y1 - $window_y0) / $step))}]

set empty_row [lrepeat $columns_in_window 0]
set occupied [lrepeat $rows_in_window $empty_row]
set shapes [list [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] [list $escape_x0 $escape_y0 $escape_x1 $escape_y1]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend shapes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  if {$x1 <= $window_x0 || $x0 >= $window_x1 || $y1 <= $window_y0 || $y0 >= $window_y1} continue
  set i0 [expr {max(0, int(floor(($x0 - $window_x0) / $step)))}]
  set i1 [expr {min($columns_in_window - 1, int(ceil(($x1 - $window_x0) / $step)) - 1)}]
  set j0 [expr {max(0, int(floor(($y0 - $window_y0) / $step)))}]
  set j1 [expr {min($rows_in_window - 1, int(ceil(($y1 - $window_y0) / $step)) - 1)}]
  for {set j $j0} {$j <= $j1} {incr j} {
    set line [lindex $occupied $j]
    lset occupied $j {}
    for {set i $i0} {$i <= $i1} {incr i} { lset line $i 1 }
    lset occupied $j $line
  }
}

# largest plain square
set widest 0
set widest_at {0 0}
set previous [lrepeat $columns_in_window 0]
for {set j 0} {$j < $rows_in_window} {incr j} {
  set line [lindex $occupied $j]
  set current {}
  set left 0
  set diagonal 0
  for {set i 0} {$i < $columns_in_window} {incr i} {
    set above [lindex $previous $i]
    if {[lindex $line $i]} {
      set size 0
    } else {
      set size [expr {1 + min($above, $left, $diagonal)}]
      if {$size > $widest} {
        set widest $size
        set widest_at [list $i $j]
      }
    }
    lappend current $size
    set left $size
    set diagonal $above
  }
  set previous $current
}
lassign $widest_at i j
set widest_um [expr {$widest * $step}]
set summary [format "plain gaps: widest %.1f um, its north-east corner at (%.1f, %.1f) um" $widest_um \
  [expr {$window_x0 + ($i + 1) * $step}] [expr {$window_y0 + ($j + 1) * $step}]]
if {$widest_um > $channel} {
  append summary ", wider than the $channel um channel"
}
puts $summary
set report [open $results/reports/gaps.rpt w]
puts $report $summary
close $report
