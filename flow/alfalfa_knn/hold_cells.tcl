# Alfalfa-KNN top: hold cells of a database, by master and by the input port behind them

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The hold repair names its buffers hold<N>. The flow's own delay cells (hold_spine_*) are counted apart.
set repair {}
set named {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend repair $inst
  } elseif {[string match hold_* $name]} {
    lappend named $inst
  }
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::units * $::units)}
}

# registers, clock gates and blocks end a path
proc ends_path {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Returns the hold repair cells on the logic between an input port and the registers it reaches.
proc cells_after {bterm} {
  set seen [dict create]
  set found [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[ends_path $inst]} continue
      if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set found [$inst getName] 1 }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  dict keys $found
}

# earlier stage
set earlier {}
set have_earlier [expr {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""}]
if {$have_earlier} {
  set channel [open $::env(HOLD_EARLIER)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^cell (\S+)} $line -> name]} { dict set earlier $name 1 }
  }
  close $channel
}

# counts
set masters [dict create]
set added 0
set added_area 0.0
set total_area 0.0
foreach inst $repair {
  set area [cell_area $inst]
  set total_area [expr {$total_area + $area}]
  dict incr masters [[$inst getMaster] getName]
  if {$have_earlier && ![dict exists $earlier [$inst getName]]} {
    incr added
    set added_area [expr {$added_area + $area}]
  }
}

# cells by input port, a bus counted once
# A cell on the paths of several ports counts under each of them.
set ports [dict create]
set on_inputs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {CLOCK POWER GROUND}} continue
  set port [regsub {\[[0-9]+\]$} [$bterm getName] {[*]}]
  foreach name [cells_after $bterm] {
    dict set ports $port $name 1
    dict set on_inputs $name 1
  }
}

set named_area 0.0
foreach inst $named { set named_area [expr {$named_area + [cell_area $inst]}] }

# report
set lines [list "hold cells of $::env(HOLD_DB)" \
  [format "%-28s %7s %10s" kind cells "area um2"] \
  [format "%-28s %7d %10.2f" "hold repair" [llength $repair] $total_area]]
if {$have_earlier} {
  lappend lines [format "%-28s %7d %10.2f" "  added since earlier" $added $added_area]
}
dict for {master count} [lsort -stride 2 -index 0 $masters] {
  lappend lines [format "%-28s %7d" "  $master" $count]
}
lappend lines [format "%-28s %7d %10.2f" "flow's own (hold_*)" [llength $named] $named_area]
lappend lines "" [format "%-28s %7d" "on input port paths" [dict size $on_inputs]]
dict for {port names} [lsort -stride 2 -index 0 $ports] {
  lappend lines [format "%-28s %7d" "  $port" [dict size $names]]
}
foreach line $lines { puts $line }

set channel [open $::env(HOLD_REPORT) w]
puts $channel [join $lines \n]
puts $channel ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $repair] {
  puts $channel "cell [$inst getName] [[$inst getMaster] getName]"
}
close $channel
