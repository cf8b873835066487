# Edits of a metal revision, for its edit file
# The spares are found by name. Every logic net that a change taps is named with the instance that
# drives it in the base layout, and the stage stops if a driver differs, since a net name of synthesis
# or repair means nothing on another base.

set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

proc eco_net {name driver pin} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name on this base" }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  # instance names of the database escape their brackets
  set found [string map {\\ {}} $found]
  if {$found ne [list "$driver/$pin"]} { error "eco: net $name is driven by $found, not $driver/$pin" }
  lappend ::eco_nets $net
  return $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  return $net
}

proc eco_spare {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no spare $name" }
  if {[[$inst getMaster] getName] ne $master} { error "eco: $name is [[$inst getMaster] getName], not $master" }
  $inst setDoNotTouch 0
  lappend ::eco_cells $inst
  return $inst
}

# Moves one pin to a net. The net that the pin leaves (an island's tie net, or a net whose load moves to
# a spare's output) is routed again too.
proc eco_join {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[lsearch -exact $::eco_nets $old] < 0} { lappend ::eco_nets $old }
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}
