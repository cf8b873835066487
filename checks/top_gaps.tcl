# Plain gaps at the top: channels between neighboring tiles, and the widest gap around the spine

set design $::env(CHECK_DESIGN)
set limit $::env(CHECK_LIMIT)
set results $::env(CHECK_OUT)
file mkdir $results/reports
if {![file readable $design]} {
  puts "FAIL plain gaps: cannot read $design"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill carries no logic and would close every gap, so it is taken out of this session's copy.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}

# channels between tiles
# A channel is the space between a tile and a neighbor to its east or north that overlaps it. Spaces
# wider than two channels lie across the spine, which the measure below covers.
set tiles [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set span [expr {2.0 * $limit}]
set widest_channel 0.0
set widest_between ""
foreach first $tiles {
  set a [$first getBBox]
  foreach second $tiles {
    if {$second eq $first} continue
    set b [$second getBBox]
    set gap ""
    if {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin] && [$b xMin] >= [$a xMax]} {
      set gap [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
    } elseif {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin] && [$b yMin] >= [$a yMax]} {
      set gap [expr {([$b yMin] - [$a yMax]) / double($dbu)}]
    }
    if {$gap ne "" && $gap <= $span && $gap > $widest_channel} {
      set widest_channel $gap
      set widest_between "[$first getName] and [$second getName]"
    }
  }
}

# spine
# The floorplan's own measure, on the spine and one channel around it.
source flow/alfalfa_knn/grid.tcl
source flow/alfalfa_knn/gaps.tcl

set problems {}
if {[llength $tiles] != 16} { lappend problems "[llength $tiles] tiles, expected 16" }
if {$widest_channel > $limit} { lappend problems [format "channel of %.2f um" $widest_channel] }
if {$widest_um > $limit} { lappend problems [format "plain gap of %.1f um by the spine" $widest_um] }
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line [format "%s plain gaps: widest channel %.2f um (%s), widest gap by the spine %.1f um, limit %s um, %d fill cells left out" \
  $verdict $widest_channel $widest_between $widest_um $limit $fill]
if {[llength $problems]} { append line "; misses: [join $problems {; }]" }
puts $line
exit [expr {$verdict eq "FAIL"}]
