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
