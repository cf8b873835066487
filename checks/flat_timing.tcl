# Flat timing of the top with every tile copy, for one mode and one corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
set problems {}

# inputs
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
foreach name {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TILE_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} { lappend problems [list input "cannot read $::env($name)"] }
}
if {$extra_sdc ne "" && ![file readable $extra_sdc]} { lappend problems [list input "cannot read $extra_sdc"] }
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

# A test case can add constraints on top of these.
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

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

proc tile_of {name} {
  if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} { return $tile }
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
      # Spare clock gates have their enables tied, so they are left out.
      set gates [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*" $tile/*] {
        if {[string match spare_* [get_property $cell name]]} continue
        set cell
      }]
      set enables [get_pins -quiet -of_objects $gates -filter "name == ENA"]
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
      set from [tile_of [get_full_name [get_property $path startpoint]]]
      set to [tile_of [get_full_name [get_property $path endpoint]]]
      puts $figures "hop_hold\t$from>$to\t[slack_of $paths]\t$group"
    }
  }
}

# ends of each tile pin in the top
# A hop may pass repeaters in the spine, so the source of a tile input and the sinks of a tile output are
# traced through the top's buffers and inverters. A source is another tile's output, the same tile's
# output, a spine cell, a tie cell or a top port.
proc is_repeater {cell} {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell eq ""} { return 0 }
  expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}
}

proc source_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 64} {incr step} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} { return [list port [get_full_name $port]] }
    }
    set drivers [lmap other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ni {output inout}} continue
      set other
    }]
    if {[llength $drivers] != 1} { return [list none "[llength $drivers] drivers on [get_full_name $net]"] }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_hierarchical]} { return [list tile [get_full_name $driver]] }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![llength $inputs]} {
      set value [get_property [get_property $driver liberty_port] function]
      if {$value in {0 1}} { return [list tie [get_full_name $cell] $value] }
      return [list spine [get_full_name $driver]]
    }
    if {![is_repeater $cell]} { return [list spine [get_full_name $driver]] }
    set net [get_nets -of_objects $inputs]
  }
  return [list none "no source within $step repeaters"]
}

proc sinks_of {pin} {
  set found {}
  set nets [list [get_nets -of_objects $pin]]
  for {set step 0} {[llength $nets] && $step < 4096} {incr step} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { lappend found [list port [get_full_name $port]] }
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other eq $pin || [get_property $other direction] ne "input"} continue
      if {[get_property $other is_hierarchical]} {
        lappend found [list tile [get_full_name $other]]
        continue
      }
      set cell [get_cells -of_objects $other]
      if {[is_repeater $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend found [list spine [get_full_name $other]]
      }
    }
  }
  return $found
}

# hop classes
# Each tile pin falls in one class, named by its port group and by what lies at its other end. A tile
# output that reaches only other tiles is counted with the receiving pins.
proc group_of {port} {
  if {[regexp {^(bcast|drain|scan)_(in|out)} $port -> stem]} {
    return [dict get {bcast broadcast drain drain scan scan} $stem]
  }
  regsub {\[[0-9]+\]$} $port {} base
  return $base
}

set classes {}
set pin_rows {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $tile/] end]
    set group [group_of $port]
    set value ""
    set inside [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {[llength [lmap load $inside { if {![sta::is_clock $load]} continue; set load }]]} {
      set kind clock
      set peer -
    } elseif {[get_property $pin direction] eq "input"} {
      lassign [source_of $pin] kind peer value
      switch $kind {
        tile { set kind [expr {[tile_of $peer] eq $tile ? "loop-back" : "tile to tile"}] }
        spine { set kind "spine to tile" }
        tie { set kind tied }
        port { set kind "from a port" }
        default {
          lappend problems [list class "$name: $peer"]
          set kind unknown
        }
      }
    } else {
      set ends [sinks_of $pin]
      set outside [lmap end $ends { if {[lindex $end 0] eq "tile"} continue; lindex $end 1 }]
      set receivers [lmap end $ends { if {[lindex $end 0] ne "tile"} continue; lindex $end 1 }]
      if {[llength $outside]} {
        set kind "tile to spine"
        set peer [join $outside ,]
      } elseif {[llength $receivers]} {
        set kind "to a tile"
        set peer [join $receivers ,]
      } else {
        set kind unloaded
        set peer -
      }
    }
    set class "$group $kind"
    dict lappend classes $class $pin
    lappend pin_rows [list $name $tile $port [get_property $pin direction] $class $peer $value]
  }
}

# hop timing
# Only hops between registers are timed. Tied pins, unloaded outputs, the clock and pins driven straight
# from a top port (scan_en) are listed but not timed. Scan hops belong to shift and the others to func,
# and a class that finds no path in its own mode fails.
set timed_kinds {{tile to tile} {spine to tile} {tile to spine} loop-back}
set path_report [open $out/paths.rpt w]
set check [expr {$side eq "max" ? "setup" : "hold"}]
puts $path_report "Worst path of each hop class, $mode mode, $corner corner ($check)\n"
close $path_report
dict for {class pins} $classes {
  set kind [join [lrange [split $class] 1 end]]
  set group [lindex [split $class] 0]
  set members [lsort -unique -dictionary [lmap pin $pins { tile_of [get_full_name $pin] }]]
  puts $figures "class\t$class\t$kind\t[llength $pins]\t[llength $members]"
  if {$kind ni $timed_kinds} continue
  set own_mode [expr {$group eq "scan" ? "shift" : "func"}]
  set required [expr {$mode eq $own_mode}]

  set reached 0
  foreach member $members {
    set through [lmap pin $pins { if {[tile_of [get_full_name $pin]] ne $member} continue; set pin }]
    set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack [slack_of $paths]
    puts $figures "class_tile\t$class\t$member\t$side\t[expr {$slack eq "" ? "none" : $slack}]"
    if {$slack ne ""} { incr reached }
    if {$required && $slack eq ""} { lappend problems [list path "$class: no path through the pins of $member"] }
  }

  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $figures "class_path\t$class\t$side\t[slack_of $paths]\t$start\t$end\t$reached\t[llength $members]\t$required"
    set path_report [open $out/paths.rpt a]
    puts $path_report "Class $class: $reached of [llength $members] tiles reached, worst from $start to $end"
    close $path_report
    report_checks -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} >> $out/paths.rpt
  } else {
    puts $figures "class_path\t$class\t$side\tnone\t-\t-\t0\t[llength $members]\t$required"
    if {$required} { lappend problems [list path "$class: no path found"] }
  }
}

# tile identity
# Each tile_id pin must be driven by a tie cell, and the tied value must be the tile's own number.
foreach tile $tiles {
  set value 0
  set tied 0
  set bits 0
  foreach row $pin_rows {
    lassign $row name owner port direction class peer bit
    if {$owner ne $tile || ![regexp {^tile_id\[([0-9]+)\]$} $port -> index]} continue
    incr bits
    if {$class ne "tile_id tied"} {
      lappend problems [list class "$name is not driven by a tie cell ($class, $peer)"]
      continue
    }
    incr tied
    incr value [expr {$bit << $index}]
  }
  regexp {([0-9]+)$} $tile -> number
  puts $figures "tile_id\t$tile\t$value\t$tied\t$bits"
  if {!$bits || $tied != $bits} {
    lappend problems [list class "$tile: $tied of $bits tile_id pins tied"]
  } elseif {$value != $number} {
    lappend problems [list class "$tile: tile_id is tied to $value"]
  }
}

# arrival at the tile pins that the spine drives
# The arrival is read at the cells that the pin drives inside the tile, because a hierarchical pin
# reports its driver's arrival and would leave out the top's wire.
proc arrival_of {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set found {}
  foreach {all clock edge rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    foreach {transition early late} [list r $rise_early $rise_late f $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend found [list $clock $edge $transition $early $late]
      }
    }
  }
  return $found
}

set pins_file [open $out/pins.tsv w]
foreach row $pin_rows {
  lassign $row name tile port direction class peer
  set early -
  set late -
  if {[string match "* spine to tile" $class]} {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      foreach arrival [arrival_of $load] {
        lassign $arrival clock edge transition load_early load_late
        if {$clock ne "clk"} continue
        if {$early eq "-" || $load_early < $early} { set early $load_early }
        if {$late eq "-" || $load_late > $late} { set late $load_late }
      }
    }
    if {$late eq "-"} { lappend problems [list arrival "$name: no clk arrival at the cells it drives"] }
  }
  puts $pins_file [join [list $name $direction $class $peer $early $late] \t]
}
close $pins_file

# clock arrivals
# Each register clock pin gets the early and late arrival of the rising edge and their mean, and each
# tile its clock pin's, taken at the first cell that the pin drives inside the tile.
proc rising_arrival {pin} {
  set found {}
  foreach arrival [arrival_of $pin] {
    lassign $arrival clock edge transition early late
    if {$edge eq "^" && $transition eq "r"} { lappend found [list $clock $early $late] }
  }
  return $found
}
set arrivals [open $out/arrivals.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach arrival [rising_arrival $pin] {
    lassign $arrival clock early late
    puts $arrivals [join [list register [get_full_name $pin] $clock [expr {($early + $late) / 2}] $early $late] \t]
  }
}
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"]
  foreach pin $loads {
    foreach arrival [rising_arrival $pin] {
      lassign $arrival clock early late
      puts $arrivals [join [list tile $tile $clock [expr {($early + $late) / 2}] $early $late] \t]
    }
    break
  }
}
close $arrivals

# clk input reference
# The top's route stage repairs hold on the clk inputs with a negative minimum input delay (the pad) from the
# reference that the top alone picks, the register clock pin nearest the mean over the spine's own registers,
# since the tiles are macros there. Timed flat, the inputs count from a register nearest the mean over both
# levels. The pad covers them while this reference's early arrival plus its minimum input delay is no earlier
# than the spine reference's early arrival plus the pad.
if {$mode eq "func" && $side eq "min"} {
  set spine {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[tile_of $name] ne "spine"} continue
    # Clock gates and dividers are no sinks of the tree, as in the reference rule of the constraints.
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength [lmap output $outputs { if {![sta::is_clock $output]} continue; set output }]]} continue
    foreach arrival [rising_arrival $pin] {
      lassign $arrival clock early late
      if {$clock eq "clk"} { dict set spine $name [list [expr {($early + $late) / 2}] $early] }
    }
  }

  set spine_reference ""
  if {[dict size $spine]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $spine] { lindex $entry 0 }]] / [dict size $spine]}]
    set closest ""
    foreach name [lsort [dict keys $spine]] {
      set gap [expr {abs([lindex [dict get $spine $name] 0] - $mean)}]
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
        set spine_reference $name
      }
    }
  } else {
    lappend problems [list reference "no spine register on clk has a clock arrival"]
  }

  # The reference pins are read back from the session's constraints, not chosen again, because a case's
  # extra SDC that moves the arrivals would move the choice as well.
  write_sdc -digits 6 $out/constraints.sdc
  set reader [interp create -safe]
  $reader eval {
    set delays {}
    proc unknown {args} {}
    foreach command {get_clocks get_pins get_ports} { proc $command {args} { lindex $args end } }
    proc set_input_delay {args} { lappend ::delays $args }
  }
  set file [open $out/constraints.sdc]
  $reader eval [read $file]
  close $file
  set delays [$reader eval { set delays }]
  interp delete $reader

  set references {}
  foreach words $delays {
    set value [lindex $words 0]
    set options [dict create]
    foreach {option argument} {-clock clock -reference_pin reference} {
      set at [lsearch -exact $words $option]
      if {$at >= 0} { dict set options $argument [lindex $words $at+1] }
    }
    if {![dict exists $options clock] || [dict get $options clock] ne "clk" || "-max" in $words} continue
    if {![string is double -strict $value]} {
      lappend problems [list reference "cannot read the input delay of [lindex $words end]: $words"]
      continue
    }
    if {![dict exists $options reference]} {
      lappend problems [list reference "[lindex $words end] has no reference pin for its minimum input delay"]
      continue
    }
    dict lappend references [list [dict get $options reference] $value] {*}[lindex $words end]
  }
  if {![dict size $references]} { lappend problems [list reference "no clk input has a minimum input delay"] }

  if {$spine_reference ne ""} {
    set spine_early [lindex [dict get $spine $spine_reference] 1]
    dict for {key ports} $references {
      lassign $key reference value
      set early ""
      foreach arrival [rising_arrival [get_pins $reference]] {
        if {[lindex $arrival 0] eq "clk"} { set early [lindex $arrival 1] }
      }
      if {$early eq ""} {
        lappend problems [list reference "$reference: no clk arrival"]
        continue
      }
      set ports [llength [lsort -unique $ports]]
      puts $figures [join [list clk_reference $reference $early $value $ports $spine_reference $spine_early] \t]
    }
  }
}

foreach problem $problems {
  puts $figures "problem\t[lindex $problem 0]\t[lindex $problem 1]"
}
close $figures
puts "flat timing $mode $corner: worst $side slack $worst ps, [llength $problems] problems"
