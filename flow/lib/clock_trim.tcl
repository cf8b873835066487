# Clock leaf trim of the tile's tree
# A leaf whose registers reach past the band about the mean late arrival on one side only is stepped one
# size, and the step is kept only if that leaf ends nearer the mean. The command in
# refresh brings the parasitics up to date after a step: the placement estimate before routing, and a new
# extraction once routed, since resizing a cell drops the parasitics of its nets.

proc leaf_arrivals {} {
    set leaves [dict create]
    foreach register [all_registers -edge_triggered -clock_pins] {
        if {[string match spare_* [get_full_name $register]]} continue
        if {[string match ICG* [get_property [get_cells -of_objects $register] ref_name]]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_property $register arrival_max_rise]
    }
    return $leaves
}

proc trim_leaves {refresh} {
    set leaves [leaf_arrivals]
    set arrivals {}
    dict for {leaf leaf_arrival} $leaves { lappend arrivals {*}$leaf_arrival }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set trimmed {}
    dict for {leaf leaf_arrival} $leaves {
        set leaf_arrival [lsort -real $leaf_arrival]
        set early [expr {$mean - [lindex $leaf_arrival 0]}]
        set late [expr {[lindex $leaf_arrival end] - $mean}]
        if {$late > $::clock_leaf_band && $early < $::clock_leaf_band} {
            set step 1
        } elseif {$early > $::clock_leaf_band && $late < $::clock_leaf_band} {
            set step -1
        } else {
            continue
        }
        # A weaker leaf is usually later, but on a leaf of one or two registers its smaller input speeds
        # the net above more than its own delay grows, so the other way is tried too.
        set master [get_property [get_cells $leaf] ref_name]
        set before [expr {max($early, $late)}]
        foreach direction [list $step [expr {-$step}]] {
            set size ""
            foreach sizes $::clock_leaf_sizes {
                set index [lsearch -exact $sizes $master]
                if {$index >= 0 && $index + $direction >= 0} { set size [lindex $sizes [expr {$index + $direction}]] }
            }
            if {$size eq ""} continue
            replace_cell [get_cells $leaf] $size
            eval $refresh
            set trial [lsort -real [dict get [leaf_arrivals] $leaf]]
            set after [expr {max($mean - [lindex $trial 0], [lindex $trial end] - $mean)}]
            if {$after < $before} {
                puts [format "leaf trim: %s from %s to %s, %.1f to %.1f ps off the mean" $leaf $master $size $before $after]
                lappend trimmed $leaf
                break
            }
            replace_cell [get_cells $leaf] $master
            eval $refresh
        }
    }
    return $trimmed
}

# lone registers
# A register far from the others can get a branch of its own from the tree builder, which no size of its
# cells brings to the mean. In the tile that is the reset register, the only register with no clock gate
# above it, whose branch is one gate and one gate buffer shorter than the rest and arrives 10 ps early. A
# buffer goes ahead of such a leaf, of the size that brings it nearest the mean.
proc pad_lone_leaves {refresh} {
    set leaves [leaf_arrivals]
    set arrivals {}
    dict for {leaf leaf_arrival} $leaves { lappend arrivals {*}$leaf_arrival }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set padded 0
    dict for {leaf leaf_arrival} $leaves {
        if {[llength $leaf_arrival] > 2} continue
        set before [expr {$mean - [tcl::mathfunc::max {*}$leaf_arrival]}]
        if {$before <= $::clock_leaf_band} continue
        set input [get_pins $leaf/A]
        set best {}
        foreach size $::clock_pad_sizes {
            insert_buffer -buffer_cell $size -load_pins $input -buffer_name clkbuf_pad_$padded \
                -net_name clknet_pad_$padded
            set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
            eval $refresh
            set after [expr {abs($mean - [tcl::mathfunc::max {*}[dict get [leaf_arrivals] $leaf]])}]
            remove_buffers [get_full_name $pad]
            eval $refresh
            if {$after < $before && ($best eq {} || $after < [lindex $best 1])} { set best [list $size $after] }
        }
        if {$best eq {}} continue
        insert_buffer -buffer_cell [lindex $best 0] -load_pins $input -buffer_name clkbuf_pad_$padded \
            -net_name clknet_pad_$padded
        eval $refresh
        puts [format "lone leaf: %s gets a %s ahead, %.1f to %.1f ps off the mean" $leaf [lindex $best 0] $before \
            [lindex $best 1]]
        incr padded
    }
}

# flavor trim on routed wires
# A leaf's size cannot be stepped once routed: its pins change, so its wires must be routed again, and the
# new wires moved the arrivals as much as the size did. An LVT clock cell and its SLVT twin share their
# footprint and pins, and differ only in the threshold implant, so the swap leaves every wire in place
# and the extraction after it reads the same metal. The clock cell of one of the latest registers goes
# to SLVT (earlier), or that of one of the earliest from SLVT to LVT (later), and a swap is kept only if
# the spread of all registers' late arrivals narrows; each cell is tried once. The trim stops at the
# target, so that no more cells than that move the clock of paths that end on them.
proc register_arrivals {} {
    set rows {}
    foreach register [all_registers -edge_triggered -clock_pins] {
        if {[string match spare_* [get_full_name $register]]} continue
        if {[string match ICG* [get_property [get_cells -of_objects $register] ref_name]]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
        lappend rows [list [get_property $register arrival_max_rise] [get_full_name [get_cells -of_objects $driver]]]
    }
    return [lsort -real -index 0 $rows]
}

proc arrival_spread {rows} { expr {[lindex $rows end 0] - [lindex $rows 0 0]} }

proc trim_leaf_flavors {refresh target} {
    set tried {}
    set rows [register_arrivals]
    set spread [arrival_spread $rows]
    puts [format "flavor trim: spread %.2f ps, target %.2f ps" $spread $target]
    while {$spread > $target} {
        # the clock cells of the latest registers, then of the earliest, five distinct cells on each side
        set candidates {}
        foreach {order from to} [list [lreverse $rows] _L _SL $rows _SL _L] {
            set side {}
            foreach row $order {
                if {[llength $side] == 5} break
                set leaf [lindex $row 1]
                set master [get_property [get_cells $leaf] ref_name]
                # The flow has no timing view of the SLVT clock gates: a gate's own clock cell stands in.
                if {[string match ICG* $master]} {
                    set input [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/CLK]] -filter "direction == output"]
                    set leaf [get_full_name [get_cells -of_objects $input]]
                    set master [get_property [get_cells $leaf] ref_name]
                }
                set twin [regsub "${from}\$" $master $to]
                if {![string match *_ASAP7_75t$from $master] || $leaf in $tried || $leaf in $side} continue
                if {[get_lib_cells -quiet */$twin] eq ""} continue
                lappend side $leaf
                lappend candidates [list $leaf $master $twin]
            }
        }
        set kept 0
        foreach candidate $candidates {
            lassign $candidate leaf master twin
            lappend tried $leaf
            replace_cell [get_cells $leaf] $twin
            eval $refresh
            set trial [register_arrivals]
            if {[arrival_spread $trial] < $spread} {
                puts [format "flavor trim: %s from %s to %s, spread %.2f to %.2f ps" $leaf $master $twin $spread \
                    [arrival_spread $trial]]
                set rows $trial
                set spread [arrival_spread $trial]
                set kept 1
                break
            }
            puts [format "flavor trim: %s to %s not kept, spread %.2f ps" $leaf $twin [arrival_spread $trial]]
            replace_cell [get_cells $leaf] $master
            eval $refresh
        }
        if {!$kept} break
    }
    return $spread
}

# spine pull-in
# The tree builder balances a block's registers against a tile's latest register (the view's
# max_clock_tree_path), so the spine's registers come out later than the tiles' mean, and the block's
# worst-case skew (the latest late arrival less the earliest early one) grows by as much. Clock cells that
# feed spine registers alone (no tile clock pin below them) swap from LVT to their SLVT twin, which keeps
# footprint and pins, the cell on the latest register's path nearest the root first, until the latest
# spine register arrives by the target. A swap is kept if the latest arrival does not grow and the mean
# falls.
proc clock_cells_above {pin} {
    set cells {}
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        lappend cells [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} break
    }
    return $cells
}

proc spine_arrivals {clock} {
    set rows {}
    foreach register [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $register]
        if {[string match spare_* $name]} continue
        if {[get_property [get_cells -of_objects $register] ref_name] eq "query_tile"} continue
        if {[get_name [get_property $register clocks]] ne $clock} continue
        lappend rows [list [get_property $register arrival_max_rise] $name]
    }
    return [lsort -real -index 0 $rows]
}

proc arrival_mean {rows} { expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / [llength $rows]} }

proc pull_spine_registers {clock tile_pins refresh target} {
    set shared {}
    foreach pin $tile_pins { lappend shared {*}[clock_cells_above $pin] }
    set tried {}
    set rows [spine_arrivals $clock]
    set latest [lindex $rows end 0]
    set mean [arrival_mean $rows]
    puts [format "spine pull-in: latest %.1f ps, mean %.1f ps, target %.1f ps" $latest $mean $target]
    while {$latest > $target} {
        set candidates {}
        foreach row [lreverse $rows] {
            set candidates {}
            foreach cell [lreverse [clock_cells_above [get_pins [lindex $row 1]]]] {
                set master [get_property [get_cells $cell] ref_name]
                set twin [regsub {_L$} $master _SL]
                if {$cell in $shared || $cell in $tried || $twin eq $master} continue
                if {[get_lib_cells -quiet */$twin] eq ""} continue
                lappend candidates [list $cell $master $twin]
            }
            if {[llength $candidates]} break
        }
        if {![llength $candidates]} break
        foreach candidate $candidates {
            lassign $candidate cell master twin
            lappend tried $cell
            replace_cell [get_cells $cell] $twin
            eval $refresh
            set trial [spine_arrivals $clock]
            if {[lindex $trial end 0] <= $latest && [arrival_mean $trial] < $mean} {
                puts [format "spine pull-in: %s from %s to %s, latest %.1f to %.1f ps, mean %.1f to %.1f ps" $cell \
                    $master $twin $latest [lindex $trial end 0] $mean [arrival_mean $trial]]
                set rows $trial
                set latest [lindex $trial end 0]
                set mean [arrival_mean $trial]
                break
            }
            replace_cell [get_cells $cell] $master
            eval $refresh
        }
    }
    return $latest
}

# The spine's earliest registers are held back the same way: a clock cell above the earliest register that
# feeds no tile steps to its LVT twin or one drive size down. A step is kept if the spine's latest register
# does not move and the spine registers' shortfall under the target (the sum over registers) falls.
proc spine_shortfall {rows target} {
    set sum 0.0
    foreach row $rows {
        if {[lindex $row 0] >= $target} break
        set sum [expr {$sum + $target - [lindex $row 0]}]
    }
    return $sum
}

proc push_spine_registers {clock tile_pins refresh target sizes} {
    set shared {}
    foreach pin $tile_pins { lappend shared {*}[clock_cells_above $pin] }
    set rows [spine_arrivals $clock]
    set latest [lindex $rows end 0]
    set shortfall [spine_shortfall $rows $target]
    puts [format "spine push-out: earliest %.1f ps, latest %.1f ps, target %.1f ps" [lindex $rows 0 0] $latest $target]
    set stuck {}
    for {set step 0} {$step < 200 && [lindex $rows 0 0] < $target} {incr step} {
        set moved 0
        foreach row $rows {
            if {[lindex $row 0] >= $target} break
            foreach cell [clock_cells_above [get_pins [lindex $row 1]]] {
                if {$cell in $shared || $cell in $stuck} continue
                set master [get_property [get_cells $cell] ref_name]
                if {[string match *_SL $master]} {
                    set slower [regsub {_SL$} $master _L]
                } else {
                    set index [lsearch -exact $sizes $master]
                    if {$index < 0 || $index == [llength $sizes] - 1} { lappend stuck $cell; continue }
                    set slower [lindex $sizes [expr {$index + 1}]]
                }
                replace_cell [get_cells $cell] $slower
                eval $refresh
                set trial [spine_arrivals $clock]
                set trial_shortfall [spine_shortfall $trial $target]
                if {[lindex $trial end 0] <= $latest + 0.05 && $trial_shortfall < $shortfall} {
                    puts [format "spine push-out: %s from %s to %s, earliest %.1f to %.1f ps" $cell $master $slower \
                        [lindex $rows 0 0] [lindex $trial 0 0]]
                    set rows $trial
                    set shortfall $trial_shortfall
                    set moved 1
                    break
                }
                replace_cell [get_cells $cell] $master
                eval $refresh
                lappend stuck $cell
            }
            if {$moved} break
        }
        if {!$moved} break
    }
    puts [format "spine push-out: earliest %.1f ps after %d steps" [lindex $rows 0 0] $step]
    return [lindex $rows 0 0]
}
