# Clock insertion of the whole block at one corner, both levels flat, from the hand-off views

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_TILE_NETLIST)
link_design alfalfa_knn

read_spef $::env(HANDOFF_TOP_SPEF)
set tiles [lsort -dictionary [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "query_tile"} continue
  get_full_name $cell
}]]
if {[llength $tiles] != 16} { error "clock: [llength $tiles] tile instances, expected 16" }
foreach tile $tiles { read_spef -path $tile $::env(HANDOFF_TILE_SPEF) }

# The hand-off constraints are read as the integrator reads them, without the sign-off procedures.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Each flop gets the midpoint of its early and late arrival, which leaves the 5% variation out of the
# spread. The extremes with variation are kept beside it.
set rows {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set clock [get_name [get_property $pin clocks]]
  if {$clock eq ""} { error "clock: no clock reaches [get_full_name $pin]" }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set level [expr {[string match u_tile_* [get_full_name $pin]] ? "tiles" : "spine"}]
  lappend rows [list $clock $level $early $late]
}
if {![llength $rows]} { error "clock: no scan flops found" }

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "corner\tclock\tregisters\tcount\tearliest\tmean\tlatest\tspread_of_midpoints\tfirst_midpoint\tlast_midpoint"
foreach clock {clk hclk} {
  foreach level {all spine tiles} {
    set midpoints {}
    set early_values {}
    set late_values {}
    foreach row $rows {
      lassign $row row_clock row_level early late
      if {$row_clock ne $clock || ($level ne "all" && $row_level ne $level)} continue
      lappend midpoints [expr {($early + $late) / 2}]
      lappend early_values $early
      lappend late_values $late
    }
    if {![llength $midpoints]} continue
    set first [tcl::mathfunc::min {*}$midpoints]
    set last [tcl::mathfunc::max {*}$midpoints]
    puts $channel [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $corner $clock $level \
      [llength $midpoints] [tcl::mathfunc::min {*}$early_values] \
      [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}] [tcl::mathfunc::max {*}$late_values] \
      [expr {$last - $first}] $first $last]
  }
}

# tile clock pins
foreach tile $tiles {
  set pin [get_pins $tile/clk]
  puts $channel [format "%s\tclk\t%s/clk\t1\t%.1f\t%.1f\t%.1f\t0.0\t%.1f\t%.1f" $corner $tile \
    [get_property $pin arrival_min_rise] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] \
    [get_property $pin arrival_max_rise] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
}
close $channel
