# Scan order by clock leaf, once the clock tree is built

# A hop whose two flops hang on one leaf shares the clock path down to that leaf, so the derates of the
# shared part cancel and its hold check sees only the leaf's own skew. Most hops between leaves of the tile
# carry 90 to 130 ps of clock path that is not shared (both sides, fast corner), and the 5% derates take 4 to
# 7 ps of hold slack from them. Most of the tile's hold delay cells sat on such hops.

proc scan_hold_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_hold_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_hold_mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Scan inputs and chain output gates that a net reaches through buffers and inverters.
proc scan_hold_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::scan_flop_pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_hold_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Each chain as its input port, its flops in shift order, its output gate and the net into its first scan
# input, which is the port buffer's.
proc scan_hold_trace {in_pattern} {
    set block [ord::get_db_block]
    set chains {}
    foreach port [ports_by_index $in_pattern] {
        set net [[$block findBTerm $port] getNet]
        set flops {}
        while 1 {
            set loads [scan_hold_loads $net]
            if {[llength $loads] != 1} { error "scan hold: [llength $loads] scan loads after [llength $flops] flops of $port" }
            set inst [[lindex $loads 0] getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { error "scan hold: [$inst getName] drives no scan net" }
        }
        lappend chains [list $port $flops $inst [[[lindex $flops 0] findITerm SI] getNet]]
    }
    return $chains
}

# The clock cells from the root down to the cell that drives a flop's clock pin.
proc scan_hold_clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        set path [linsert $path 0 [$driver getName]]
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} break
    }
    return $path
}

# An open path through points from one end to the other: nearest neighbor first, then two-opt until no
# reversal shortens it. Returns the indices of the points in path order.
proc scan_hold_path {points from to} {
    set left {}
    for {set i 0} {$i < [llength $points]} {incr i} { lappend left $i }
    set order {}
    set here $from
    while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
            set distance [scan_hold_distance $here [lindex $points [lindex $left $i]]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lappend order [lindex $left $best]
        set here [lindex $points [lindex $left $best]]
        set left [lreplace $left $best $best]
    }

    set improved 1
    while {$improved} {
        set improved 0
        set stops [list $from {*}[lmap i $order { lindex $points $i }] $to]
        set last [expr {[llength $stops] - 2}]
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [expr {[scan_hold_distance [lindex $stops [expr {$i - 1}]] [lindex $stops $i]] + \
                    [scan_hold_distance [lindex $stops $j] [lindex $stops [expr {$j + 1}]]]}]
                set after [expr {[scan_hold_distance [lindex $stops [expr {$i - 1}]] [lindex $stops $j]] + \
                    [scan_hold_distance [lindex $stops $i] [lindex $stops [expr {$j + 1}]]]}]
                if {$after < $before} {
                    set stops [lreplace $stops $i $j {*}[lreverse [lrange $stops $i $j]]]
                    set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# Orders the groups of a chain (each a clock path, its flops and their center) by the clock tree: the
# subtrees below a clock cell follow one another along a short walk, and so on down to the leaves. A hop
# from one leaf to the next then mostly joins two leaves of one parent.
proc scan_hold_walk {groups depth from to} {
    if {[llength $groups] <= 1} { return $groups }
    set branches [dict create]
    foreach group $groups {
        set path [lindex $group 0]
        dict lappend branches [lindex $path [expr {min($depth, [llength $path] - 1)}]] $group
    }
    if {[dict size $branches] == 1} {
        set deepest [tcl::mathfunc::max {*}[lmap group $groups { llength [lindex $group 0] }]]
        if {$depth < $deepest} { return [scan_hold_walk $groups [expr {$depth + 1}] $from $to] }
        set centers [lmap group $groups { lindex $group 2 }]
        return [lmap index [scan_hold_path $centers $from $to] { lindex $groups $index }]
    }

    set branch_list [dict values $branches]
    set centers [lmap branch $branch_list { scan_hold_mean [lmap group $branch { lindex $group 2 }] }]
    set walked {}
    set here $from
    set order [scan_hold_path $centers $from $to]
    foreach index $order position [lrange $order 1 end] {
        set next [expr {$position eq "" ? $to : [lindex $centers $position]}]
        set part [scan_hold_walk [lindex $branch_list $index] [expr {$depth + 1}] $here $next]
        lappend walked {*}$part
        set here [lindex $part end 2]
    }
    return $walked
}

# hop figures of a chain list, a capture counted late from 1 ps after its launch
proc scan_hold_hops {chains} {
    set block [ord::get_db_block]
    set hops 0
    set shared 0
    set later 0
    set wire 0
    foreach chain $chains {
        lassign $chain port flops gate
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set here [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set previous ""
        foreach inst [concat $flops [list $gate]] {
            set wire [expr {$wire + [scan_hold_distance $here [scan_hold_center $inst]]}]
            set here [scan_hold_center $inst]
            if {$previous ne "" && $inst ne $gate} {
                incr hops
                if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared }
                set launch [get_property [get_pins [$previous getName]/CLK] arrival_max_rise]
                set capture [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
                if {$capture > $launch + 1.0} { incr later }
            }
            set previous $inst
        }
    }
    list $hops $shared $later [expr {$wire / double([$block getDbUnitsPerMicron])}]
}

# Drops buffers and inverters that drive nothing once the scan inputs have left their nets.
proc scan_hold_prune {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_hold_pruned
    if {$input ne "NULL"} { scan_hold_prune $input }
}

# Restitches the chains after the clock tree. The flops of all chains are grouped by the cell that drives
# their clock pin and parted into chains of equal length from south to north, so that a leaf is split at most
# where two chains meet. Each chain then runs from its scan input through its leaves in the order of
# scan_hold_walk, and through each leaf's flops along a short path, to its output gate. Ports and output
# gates stay. Writes chain_file in the format of scan_stitch.
proc scan_hold_restitch {in_pattern out_pattern chain_file} {
    set block [ord::get_db_block]
    set chains [scan_hold_trace $in_pattern]
    lassign [scan_hold_hops $chains] hops shared later wire
    puts [format "scan hold: before, %d hops, %d on one clock leaf, %d captured over 1 ps late, %.0f um of hops" \
        $hops $shared $later $wire]

    # flops by clock leaf
    set leaves [dict create]
    set paths [dict create]
    set count 0
    foreach chain $chains {
        foreach inst [lindex $chain 1] {
            set path [scan_hold_clock_path $inst]
            dict lappend leaves [lindex $path end] $inst
            dict set paths [lindex $path end] $path
            incr count
        }
    }

    # leaves parted south to north
    set rows {}
    dict for {leaf insts} $leaves {
        lappend rows [list [lindex [scan_hold_mean [lmap inst $insts { scan_hold_center $inst }]] 1] $leaf]
    }
    set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
    set parts [lrepeat [llength $chains] {}]
    set chain 0
    set filled 0
    foreach row [lsort -real -index 0 $rows] {
        set leaf [lindex $row 1]
        set insts [lsort -integer -index 1 [lmap inst [dict get $leaves $leaf] { list $inst [lindex [scan_hold_center $inst] 1] }]]
        set insts [lmap entry $insts { lindex $entry 0 }]
        while {[llength $insts]} {
            set room [expr {$per_chain - $filled}]
            set taken [lrange $insts 0 [expr {$room - 1}]]
            set insts [lrange $insts $room end]
            set center [scan_hold_mean [lmap inst $taken { scan_hold_center $inst }]]
            lset parts $chain end+1 [list [dict get $paths $leaf] $taken $center]
            incr filled [llength $taken]
            if {$filled == $per_chain && $chain < [llength $chains] - 1} {
                incr chain
                set filled 0
            }
        }
    }

    # order along the tree, then along each leaf
    set ordered {}
    foreach chain $chains part $parts {
        lassign $chain port flops gate head
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set here [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set end [scan_hold_center $gate]
        set walked [scan_hold_walk $part 0 $here $end]
        set flops {}
        foreach group $walked next [lrange $walked 1 end] {
            set next_center [expr {$next eq "" ? $end : [lindex $next 2]}]
            set insts [lindex $group 1]
            foreach index [scan_hold_path [lmap inst $insts { scan_hold_center $inst }] $here $next_center] {
                lappend flops [lindex $insts $index]
            }
            set here [scan_hold_center [lindex $flops end]]
        }
        lappend ordered [list $port $flops $gate $head]
    }

    # rewire
    set ::scan_hold_pruned 0
    set released {}
    set channel [open $chain_file w]
    set number 0
    foreach chain $ordered out_port [ports_by_index $out_pattern] {
        lassign $chain port flops gate head
        set previous $head
        set inverted 0
        puts $channel "chain $number $port $out_port [llength $flops] [expr {[llength $flops] % 2}]"
        foreach inst [concat $flops [list $gate]] {
            set iterm [expr {$inst eq $gate ? [$gate findITerm A] : [$inst findITerm SI]}]
            set old [$iterm getNet]
            if {$old ne $previous} {
                $iterm disconnect
                $iterm connect $previous
                if {$old ne "NULL"} { lappend released [$old getName] }
            }
            if {$inst eq $gate} break
            puts $channel "[string map {\\ {}} [$inst getName]] $inverted"
            set inverted [expr {!$inverted}]
            set previous [[$inst findITerm QN] getNet]
        }
        incr number
    }
    close $channel
    foreach name [lsort -unique $released] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { scan_hold_prune $net }
    }

    estimate_parasitics -placement
    lassign [scan_hold_hops [scan_hold_trace $in_pattern]] hops shared later wire
    puts [format "scan hold: after, %d hops, %d on one clock leaf, %d captured over 1 ps late, %.0f um of hops, %d idle buffers and inverters removed" \
        $hops $shared $later $wire $::scan_hold_pruned]
}
