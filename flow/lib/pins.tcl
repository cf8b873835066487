# Pin placement procedures

# Port names that match a pattern, in order of their bit index.
proc ports_by_index {pattern} {
    set found {}
    foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend found [list $index $name]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Slots of a west and an east pin that share one height, so that a pin and its partner on the other edge
# line up in plain and mirrored tiles. Either side of a slot may be empty.
proc pair_slots {west_pattern east_pattern} {
    set west [ports_by_index $west_pattern]
    set east [ports_by_index $east_pattern]
    if {[llength $east] && [llength $west] != [llength $east]} {
        error "pins: $west_pattern has [llength $west] bits and $east_pattern [llength $east]"
    }
    set slots {}
    foreach name $west partner $east { lappend slots [list $name $partner] }
    return $slots
}

# Places the slots from south to north, evenly spread over the edges between low and high (um), each pin
# on a track of the layer.
proc place_edge_slots {slots layer low high} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    set usable [lmap y $tracks { if {$y < $low * $units || $y > $high * $units} continue; set y }]
    set count [llength $slots]
    if {$count > [llength $usable]} { error "pins: $count slots for [llength $usable] tracks on $layer" }
    set step [expr {double([llength $usable] - 1) / max($count - 1, 1)}]
    set die [$block getDieArea]
    set west_x [expr {[$die xMin] / double($units)}]
    set east_x [expr {[$die xMax] / double($units)}]
    set slot 0
    foreach pair $slots {
        set y [expr {[lindex $usable [expr {int(round($slot * $step))}]] / double($units)}]
        lassign $pair west east
        if {$west ne ""} {
            place_pin -pin_name $west -layer $layer -location [list $west_x $y] -force_to_die_boundary
        }
        if {$east ne ""} {
            place_pin -pin_name $east -layer $layer -location [list $east_x $y] -force_to_die_boundary
        }
        incr slot
    }
}
