# Flat timing of the top with every tile copy, for one mode and one corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
set problems {}

# inputs
foreach name {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TILE_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} { lappend problems [list input "cannot read $::env($name)"] }
}
if {![llength $::env(CHECK_LIBS)]} { lappend problems [list input "no cell libraries"] }
foreach library $::env(CHECK_LIBS) {
  if {![file readable $library]} { lappend problems [list input "cannot read $library"] }
}
if {[llength $problems]} {
  set figures [open $out/figures.tsv w]
  foreach problem $problems {
    puts $figures "problem\t[lindex $problem 0]\t[lindex $problem 1]"
  }
  close $figures
  puts "flat timing $mode $corner: [join [lmap problem $problems { lindex $problem 1 }] {; }]"
  exit 1
}
set_thread_count $::env(CHECK_THREADS)

# netlists and libraries
# The tile is read as its own netlist, never as its Liberty view, so that the paths run through it.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_TILE_NETLIST)
link_design alfalfa_knn

set tiles [lsort -dictionary [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "query_tile"} continue
  get_full_name $cell
}]]
if {[llength $tiles] != 16} { lappend problems [list input "[llength $tiles] tile instances, expected 16"] }

# parasitics
if {[file readable $::env(CHECK_TOP_SPEF)]} {
  read_spef $::env(CHECK_TOP_SPEF)
} else {
  lappend problems [list input "no parasitics for the top"]
  puts "flat timing $mode $corner: cannot read $::env(CHECK_TOP_SPEF), so the top's wires are left out"
}
foreach tile $tiles {
  read_spef -path $tile $::env(CHECK_TILE_SPEF)
}

# constraints
# The clock tree is built at both levels, so port budgets count from the mean arrival that the SDC
# finds over every register, tiles included.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The specification's 5% variation holds here whatever the SDC says.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# worst slack
if {$corner eq "slow"} { set side max } else { set side min }
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst.rpt
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  >> $out/worst.rpt

set figures [open $out/figures.tsv w]
puts $figures "worst_slack\t$side\t$worst"
puts $figures "total_negative_slack\t$side\t$total"
puts $figures "violating_endpoints\t$side\t$violations"

proc slack_of {paths} {
  if {![llength $paths]} { return "" }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

proc tile_of {pin} {
  if {[regexp {^(u_tile_[0-9]+)/} [get_full_name $pin] -> tile]} { return $tile }
  return spine
}

# stall paths
# The stall register feeds only clock-gate enables inside the tiles, and every tile must be reached.
if {$mode eq "func"} {
  set stall_cells [get_cells -quiet {u_stall.stall* u_stall/stall*}]
  set stall_cells [lmap cell $stall_cells {
    if {![string match {*DFF*} [get_property $cell ref_name]] && ![string match {SDF*} [get_property $cell ref_name]]} continue
    set cell
  }]
  if {[llength $stall_cells] != 1} {
    lappend problems [list path "[llength $stall_cells] stall registers found"]
  } else {
    set stall_clock [get_pins -of_objects $stall_cells -filter "name == CLK"]
    puts $figures "stall_register\t-\t[get_full_name $stall_cells]"
    set stall_report $out/stall.rpt
    close [open $stall_report w]
    foreach tile $tiles {
      set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" $tile/*] \
        -filter "name == ENA"]
      set reached [find_timing_paths -from $stall_clock -to $enables -path_delay $side \
        -group_path_count [expr {max(1, [llength $enables])}] -endpoint_path_count 1]
      set slack [slack_of $reached]
      puts $figures "stall_slack\t$tile\t[expr {$slack eq "" ? "none" : $slack}]\t[llength $reached]\t[llength $enables]"
      if {![llength $enables] || [llength $reached] != [llength $enables]} {
        lappend problems [list path "$tile: the stall reaches [llength $reached] of its [llength $enables] clock-gate enables"]
      }
      if {[llength $reached]} {
        report_checks -from $stall_clock -to $enables -path_delay $side -format full_clock_expanded >> $stall_report
      }
    }
  }
}

# chain hops
# The worst early path into each tile's broadcast and drain inputs names the tile that sends it, or the
# spine for a chain head. At a chain's far end the drain input comes back from the tile's own output.
if {$mode eq "func" && $side eq "min"} {
  foreach tile $tiles {
    foreach group {bcast_in drain_in} {
      set pins [get_pins -quiet $tile/${group}_*]
      set paths [find_timing_paths -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend problems [list path "$tile: no path through $group"]
        continue
      }
      set path [lindex $paths 0]
      set from [tile_of [get_property $path startpoint]]
      set to [tile_of [get_property $path endpoint]]
      puts $figures "hop_hold\t$from>$to\t[slack_of $paths]\t$group"
    }
  }
}

# clock arrivals
# Each register clock pin gets the mean of its early and late arrival of the rising edge, and each tile
# its clock pin's, taken at the first cell that the pin drives inside the tile.
set arrivals [open $out/arrivals.tsv w]
proc arrival_of {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set found {}
  foreach clock [get_clocks *] {
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend found [get_name $clock] [expr {($early + $late) / 2}]
    }
  }
  return $found
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach {clock time} [arrival_of $pin] {
    puts $arrivals "register\t[get_full_name $pin]\t$clock\t$time"
  }
}
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"]
  foreach pin $loads {
    foreach {clock time} [arrival_of $pin] {
      puts $arrivals "tile\t$tile\t$clock\t$time"
    }
    break
  }
}
close $arrivals

foreach problem $problems {
  puts $figures "problem\t[lindex $problem 0]\t[lindex $problem 1]"
}
close $figures
puts "flat timing $mode $corner: worst $side slack $worst ps, [llength $problems] problems"
