# Query tile: depth, leaves and leaf wire of the clock tree on a final database or DEF

set design $::env(TREE_DESIGN)
if {[string match *.def $design]} {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set clock_port clk

# Every cell between the port and a register counts one level: buffers, inverters and clock gates alike.
# The spare islands' registers are left out, as the clock trim leaves them out.
proc is_register {master} { regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName] }
proc is_gate {master} { string match ICG* [$master getName] }

# walk from the port
set depth_of [dict create]
set leaves [dict create]
set spares 0
set tree_buffers [dict create]
set tree_gates [dict create]
set other [dict create]
set queue [list [list [[$block findBTerm $clock_port] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
      }
      dict set depth_of [$inst getName] $depth
      dict lappend leaves [$net getName] $iterm
      continue
    }
    if {[is_gate $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      dict set tree_gates [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      dict set tree_buffers [$inst getName] 1
    } else {
      dict set other [$inst getName] [$master getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}

# registers by depth
set depths [dict create]
dict for {name depth} $depth_of { dict incr depths $depth }

# leaves: registers, routed wire and the span of the register pins
# The span is the half perimeter of the box round the leaf's register clock pins.
set rows {}
foreach net_name [dict keys $leaves] {
  set net [$block findNet $net_name]
  set pins [dict get $leaves $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $units}]
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  set depth [dict get $depth_of [[[lindex $pins 0] getInst] getName]]
  lappend rows [list [$driver getName] [[$driver getMaster] getName] $depth [llength $pins] $length $span]
}

proc column {rows index} { lmap row $rows { lindex $row $index } }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc largest_row {rows index} { lindex [lsort -real -decreasing -index $index $rows] 0 }

set registers [dict size $depth_of]
set fanout_row [largest_row $rows 3]
set wire_row [largest_row $rows 4]
set span_row [largest_row $rows 5]

# report
set lines [list "clock tree of $design from port $clock_port" "" "registers by cell depth"]
foreach depth [lsort -integer [dict keys $depths]] {
  lappend lines [format "  %d cells: %d" $depth [dict get $depths $depth]]
}
lappend lines "" \
  [format "registers on the tree: %d (%d spare registers left out)" $registers $spares] \
  [format "tree cells above registers: %d (%d buffers and inverters, %d clock gates)" \
    [expr {[dict size $tree_buffers] + [dict size $tree_gates]}] [dict size $tree_buffers] [dict size $tree_gates]] \
  [format "leaves that drive registers: %d" [llength $rows]] \
  [format "registers per leaf: mean %.1f, max %d (%s)" [mean [column $rows 3]] [lindex $fanout_row 3] \
    [lindex $fanout_row 0]] \
  [format "routed wire per leaf: mean %.1f um, max %.1f um (%s)" [mean [column $rows 4]] [lindex $wire_row 4] \
    [lindex $wire_row 0]] \
  [format "register pin span per leaf: mean %.1f um, max %.1f um (%s)" [mean [column $rows 5]] \
    [lindex $span_row 5] [lindex $span_row 0]]
if {[dict size $other]} {
  lappend lines [format "other cells on the tree: %d, such as %s" [dict size $other] [lrange [dict keys $other] 0 4]]
}
foreach line $lines { puts $line }

set channel [open $::env(TREE_REPORT) w]
puts $channel [join $lines \n]
puts $channel ""
puts $channel [format "%-56s %-22s %5s %9s %8s %8s" leaf master depth registers "wire um" "span um"]
foreach row [lsort -index 0 $rows] {
  puts $channel [format "%-56s %-22s %5d %9d %8.1f %8.1f" {*}$row]
}
close $channel
