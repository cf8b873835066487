# Spare-cell islands for metal-only fixes

# An island is a tie cell and its spares in two neighboring rows, as close to its center as the free
# sites allow. Every input is tied low through the island's own tie cell, so that a metal change can cut
# and reconnect it, and every output stays open. Each flop entry names the clock that its clock pin is
# to join ("SDFHx1_ASAP7_75t_L@clk"). That pin stays tied while the tree is built and then joins the
# clock net of the nearest flop of that clock (spare_clock_flops), because a spare flop taken as a sink of
# its own gets a leaf buffer of its own. Clock gates keep their clock pin tied. Instances are named spare_ISLAND_N, and
# the tie cell spare_ISLAND_tie.

proc spare_microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Sites that are free in a row: under no fixed instance and no placement blockage. Cells that are placed
# but may move are legalized around the islands later.
proc spare_row_free {row x0 x1} {
    set block [ord::get_db_block]
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} { return 0 }
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set other [$inst getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} { return 0 }
    }
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} { return 0 }
    }
    return 1
}

# The row pair nearest a height: the row that holds it and the neighbor on the side of the center.
proc spare_rows_at {x y} {
    set block [ord::get_db_block]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $row]
    }
    if {[llength $candidates] < 2} { error "spares: fewer than two rows reach x [spare_microns $x]" }
    set sorted [lsort -real -index 0 $candidates]
    list [lindex $sorted 0 1] [lindex $sorted 1 1]
}

# Places instances side by side in a row, centered as close to x as free sites allow.
proc spare_place_row {row insts x} {
    set site_width [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
    set found ""
    for {set step 0} {$step < 2000 && $found eq ""} {incr step} {
        foreach sign {1 -1} {
            set x0 [expr {$start + $sign * $step * $site_width}]
            if {[spare_row_free $row $x0 [expr {$x0 + $width}]]} { set found $x0; break }
        }
    }
    if {$found eq ""} { error "spares: no free run of [spare_microns $width] um in row [$row getName]" }
    set y [[$row getBBox] yMin]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $found $y
        $inst setPlacementStatus FIRM
        incr found [[$inst getMaster] getWidth]
    }
}

proc spare_island {island x y entries} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_master [$db findMaster $::spare_tie_cell]
    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie]
    set tie_net [odb::dbNet_create $block spare_${island}_tie_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }

    set spares {}
    set number 0
    foreach entry $entries {
        lassign [split $entry @] master_name clock
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inst [odb::dbInst_create $block $master spare_${island}_$number]
        incr number
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm connect $tie_net
        }
        if {$clock ne ""} { odb::dbStringProperty_create $inst spare_clock $clock }
        # The tree builder stops on a flop that may not be touched, so only the other spares are held.
        if {$clock eq ""} { $inst setDoNotTouch 1 }
        lappend spares $inst
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # widest first, each to the less filled of the two rows
    set center_x [spare_dbu $x]
    lassign [spare_rows_at $center_x [spare_dbu $y]] first second
    set rows [dict create $first {} $second {}]
    set widths [dict create $first 0 $second 0]
    set by_width [lsort -integer -decreasing -index 0 [lmap inst [linsert $spares 0 $tie] {
        list [[$inst getMaster] getWidth] $inst
    }]]
    foreach item $by_width {
        lassign $item width inst
        set row [expr {[dict get $widths $first] <= [dict get $widths $second] ? $first : $second}]
        dict lappend rows $row $inst
        dict incr widths $row $width
    }
    dict for {row insts} $rows { spare_place_row $row $insts $center_x }
    return [llength $spares]
}

# Islands on a grid of columns by rows over a box, each at the middle of its cell of the grid.
proc spare_grid {prefix x0 y0 x1 y1 columns rows} {
    set islands {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend islands [list ${prefix}r${row}c${column} \
                [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $islands
}

# The report of the islands: one line for each island, with its cells and their area.
proc spare_report {file} {
    set block [ord::get_db_block]
    set islands [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> island]} continue
        set master [$inst getMaster]
        dict lappend islands $island [$master getName]
        dict incr areas $island [expr {[$master getWidth] * [$master getHeight]}]
    }
    set channel [open $file w]
    set total 0.0
    set count 0
    dict for {island masters} $islands {
        set area [expr {[dict get $areas $island] / pow([$block getDbUnitsPerMicron], 2)}]
        set total [expr {$total + $area}]
        incr count [llength $masters]
        puts $channel [format "%-10s %2d cells %6.2f um2 %s" $island [llength $masters] $area [lsort $masters]]
    }
    puts $channel [format "spares: %d islands, %d cells, %.2f um2" [dict size $islands] $count $total]
    close $channel
    puts [format "spares: %d islands, %d cells, %.2f um2" [dict size $islands] $count $total]
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc spare_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# After the tree: every spare flop's clock pin joins the clock net of the nearest flop of its clock, gated
# or not, so that the branch is short and the leaf takes one more pin load. A fix that needs another
# clock moves the pin to a leaf nearby in metal.
proc spare_clock_flops {} {
    set block [ord::get_db_block]
    set pins [dict create]
    set ports [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        if {![dict exists $ports $net]} { dict set ports $net [spare_clock_port $pin] }
        dict lappend pins [dict get $ports $net] [list {*}[$inst getLocation] $net]
    }

    set joined 0
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst spare_clock]
        if {$property eq "NULL"} continue
        set clock [$property getValue]
        if {![dict exists $pins $clock]} { error "spares: no flop on $clock" }
        lassign [$inst getLocation] x y
        set best ""
        foreach pin [dict get $pins $clock] {
            lassign $pin pin_x pin_y net
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }

        # The tie net is held against repair, so the hold is lifted while the pin leaves it.
        set pin [$inst findITerm CLK]
        set tie_net [$pin getNet]
        $tie_net setDoNotTouch 0
        $pin disconnect
        $tie_net setDoNotTouch 1
        $pin connect [lindex $best 1]
        incr joined
        puts [format "spares: %s on %s, %.1f um from the nearest flop" [$inst getName] [[lindex $best 1] getName] \
            [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
    }
    puts "spares: $joined spare flops joined the clock net of their nearest flop"
}
