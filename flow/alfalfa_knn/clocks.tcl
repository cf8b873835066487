# Alfalfa-KNN top: clock arrivals at the tile pins and the spine's registers, one corner a session

set start_db $::env(CLOCK_DB)
source $::env(TOP_FLOW_DIR)/setup.tcl
set corner $::env(TOP_CORNER)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_EXTRACT)]} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

# latency inside the tile
# The tile's Liberty gives its clock-pin-to-register latency as a table of the clock's slew. The
# middle entry stands for it here.
set library [expr {$corner eq "ss" ? $::env(TILE_LIB_SLOW) : $::env(TILE_LIB_FAST)}]
set channel [open $library]
set text [read $channel]
close $channel
set inside {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[^\"\]*)\"" $text -> values]} {
    error "clocks: no $kind in $library"
  }
  set values [split $values ,]
  lappend inside [lindex $values [expr {[llength $values] / 2}]]
}
lassign $inside inside_min inside_max

# tile clock pins
set tile_late [dict create]
set tile_early [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "query_tile"} continue
  set pin [get_pins [$inst getName]/clk]
  dict set tile_late [$inst getName] [get_property $pin arrival_max_rise]
  dict set tile_early [$inst getName] [get_property $pin arrival_min_rise]
}

# spine registers of each clock
set spine_late [dict create clk {} hclk {}]
set spine_early [dict create clk {} hclk {}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set clock [get_name [get_property $pin clocks]]
  dict lappend spine_late $clock [get_property $pin arrival_max_rise]
  dict lappend spine_early $clock [get_property $pin arrival_min_rise]
}

proc largest {values} { tcl::mathfunc::max {*}$values }
proc smallest {values} { tcl::mathfunc::min {*}$values }

# neighbors on a chain, from the spine outward
set chains {
  {u_tile_1 u_tile_0} {u_tile_2 u_tile_3 u_tile_4} {u_tile_6 u_tile_5} {u_tile_7 u_tile_8 u_tile_9}
  {u_tile_12 u_tile_11 u_tile_10} {u_tile_13 u_tile_14 u_tile_15}
}
set neighbors 0.0
set worst_pair ""
foreach chain $chains {
  foreach near [lrange $chain 0 end-1] far [lrange $chain 1 end] {
    set difference [expr {abs([dict get $tile_late $near] - [dict get $tile_late $far])}]
    if {$difference > $neighbors} {
      set neighbors $difference
      set worst_pair "$near-$far"
    }
  }
}

set tiles_late [dict values $tile_late]
set tiles_early [dict values $tile_early]
set clk_late [dict get $spine_late clk]
set clk_early [dict get $spine_early clk]
set all_late [expr {max([largest $clk_late], [largest $tiles_late] + $inside_max)}]
set all_early [expr {min([smallest $clk_early], [smallest $tiles_early] + $inside_min)}]
set lines {}
lappend lines [format "clock %s: tile pins %.1f to %.1f ps, spread %.1f ps, neighbors on a chain %.1f ps (%s)" \
  $corner [smallest $tiles_late] [largest $tiles_late] [expr {[largest $tiles_late] - [smallest $tiles_late]}] \
  $neighbors $worst_pair]
lappend lines [format "clock %s: spine clk registers %.1f to %.1f ps, inside the tiles %.1f to %.1f ps" \
  $corner [smallest $clk_early] [largest $clk_late] $inside_min $inside_max]
lappend lines [format "clock %s: clk registers of both levels %.1f to %.1f ps, spread %.1f ps" \
  $corner $all_early $all_late [expr {$all_late - $all_early}]]
lappend lines [format "clock %s: hclk registers %.1f to %.1f ps, spread %.1f ps" $corner \
  [smallest [dict get $spine_early hclk]] [largest [dict get $spine_late hclk]] \
  [expr {[largest [dict get $spine_late hclk]] - [smallest [dict get $spine_early hclk]]}]]
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $lines \n]
foreach name [lsort -dictionary [dict keys $tile_late]] {
  puts $channel [format "%s/clk %.1f %.1f" $name [dict get $tile_early $name] [dict get $tile_late $name]]
}
close $channel
puts [join $lines \n]
