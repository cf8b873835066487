# Floorplan and scan targets of one level, held against its placed design and its flow settings
#   CHECK_DESIGN (.odb or .def), CHECK_TARGETS, and optionally CHECK_SETTINGS and CHECK_CHAINS

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc target {name {default ""}} {
    if {[dict exists $::targets $name]} { return [dict get $::targets $name] }
    return $default
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "check: no layer $name" }
    $layer getRoutingLevel
}

# the wire and via shapes of a net's routing, none for an unrouted net
proc wire_shapes {wire} {
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    set shape [odb::dbShape]
    while {[$walker next $shape]} {
        lappend shapes $shape
        set shape [odb::dbShape]
    }
    return $shapes
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# targets and settings
set channel [open $::env(CHECK_TARGETS)]
set targets [dict create {*}[regsub -all -line {^\s*#.*$} [read $channel] ""]]
close $channel
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

# design
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    set kit $::env(FLOW_PLATFORM)
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_def $design
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
dict for {name expected} [target settings] {
    if {![info exists ::$name]} {
        verdict settings/$name 0 "the flow sets no $name"
    } else {
        verdict settings/$name [expr {[set ::$name] eq $expected}] "[set ::$name], target $expected"
    }
}
if {[target top_layer] ne "" && [info exists ::signal_layers]} {
    set highest [lindex [split $::signal_layers -] end]
    verdict settings/signal_layers [expr {[layer_level $highest] <= [layer_level [target top_layer]]}] \
        "signals up to $highest, target [target top_layer]"
}

# utilization: placed cells and taps over the core, fill left out
# The bound holds the design's own cells. The spare islands are the change reserve inside the outline,
# so their area and the total with them are reported beside it.
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
if {[info exists ::env(CHECK_PLACEMENT_TARGETS)] && !$::env(CHECK_PLACEMENT_TARGETS)} {
    puts "NOTE utilization: a placement target, not held on this layout"
} elseif {[target utilization_max] ne ""} {
    set utilization [expr {$core_area > 0 ? 100.0 * $cell_area / $core_area : 100.0}]
    set with_spares [expr {$core_area > 0 ? 100.0 * ($cell_area + $spare_area) / $core_area : 100.0}]
    verdict utilization [expr {$utilization <= [target utilization_max]}] \
        [format "%.1f%% of %.0f um2 without the spares, target at most %s%%; spares %.1f um2, %.1f%% with them" \
            $utilization $core_area [target utilization_max] $spare_area $with_spares]
}

# threshold voltage mix: the share of SLVT cells among the logic
if {[target slvt_max] ne ""} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr logic
        if {[string match [target slvt_cells *_SL] [$master getName]]} { incr slvt }
    }
    set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
    verdict slvt [expr {$share <= [target slvt_max]}] \
        [format "%.1f%% of %d cells, target at most %s%%" $share $logic [target slvt_max]]
}

# macros and their orientation
set expected_macros [target macros]
if {[dict exists $targets macros]} {
    verdict macros/count [expr {[llength $macros] == [dict size $expected_macros]}] \
        "[llength $macros] placed, [dict size $expected_macros] in the targets"
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set allowed ""
    dict for {pattern orients} $expected_macros {
        if {[string match $pattern $name]} { set allowed $orients; break }
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    verdict macros/$name [expr {$inside && [$inst isFixed] && $orient in $allowed}] \
        "$orient, [expr {$inside ? "inside" : "outside"}] the die, [$inst getPlacementStatus], target $allowed"
}

# outline aspect, width over height
if {[target die_aspect] ne ""} {
    lassign [target die_aspect] low high
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict die/aspect [expr {$aspect >= $low && $aspect <= $high}] \
        [format "%.3f x %.3f um, %.3f to 1, target %s to %s" [microns [$die dx]] [microns [$die dy]] $aspect $low $high]
}

# keep-out place: its center as a share of the die width, its north edge as a share of the die height,
# and a placement blockage over it
if {[target keepout_place] ne ""} {
    lassign [target keepout_place] low high top
    foreach keepout [target keepouts] {
        lassign $keepout x0 y0 x1 y1
        set across [expr {($x0 + $x1) / 2.0 / [microns [$die dx]]}]
        set up [expr {$y1 / [microns [$die dy]]}]
        set blocked 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[microns [$box xMin]] <= $x0 && [microns [$box yMin]] <= $y0
                && [microns [$box xMax]] >= $x1 && [microns [$box yMax]] >= $y1} { set blocked 1 }
        }
        verdict keepout/[join $keepout ,]/place [expr {$across >= $low && $across <= $high && $up <= $top && $blocked}] \
            [format "center at %.1f%% of the die width, north edge at %.1f%% of its height, %s, target %.0f%% to %.0f%% and at most %.0f%%" \
                [expr {100 * $across}] [expr {100 * $up}] [expr {$blocked ? "blocked" : "not blocked"}] \
                [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $top}]]
    }
}

# keep-outs: no cell overlaps them
foreach keepout [target keepouts] {
    lassign $keepout x0 y0 x1 y1
    set units [$block getDbUnitsPerMicron]
    set intruders 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 * $units && [$box xMin] < $x1 * $units
            && [$box yMax] > $y0 * $units && [$box yMin] < $y1 * $units} { incr intruders }
    }
    verdict keepout/[join $keepout ,] [expr {$intruders == 0}] "$intruders cells inside"
}

# escapes: a channel from a keep-out to a die edge, free of cells and of every wire up to a layer
# Each target is {x0 y0 x1 y1 top_layer}. The channel must meet its keep-out's edge and the die's edge
# along its full width, and hold no instance, no pin and no wire or via of any net, supply included, on
# the routing layers up to top_layer.
foreach escape [target escapes] {
    lassign $escape x0 y0 x1 y1 top_layer
    set units [$block getDbUnitsPerMicron]
    set box [odb::Rect [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    set top_level [layer_level $top_layer]
    set name escape/[join [lrange $escape 0 3] ,]
    proc overlaps {shape box} {
        expr {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
            && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]}
    }

    # It must join a keep-out to the die edge.
    set joined 0
    foreach keepout [target keepouts] {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx0 || $x1 > $kx1} continue
        set touches_keepout [expr {abs($y1 - $ky0) < 1e-3 || abs($y0 - $ky1) < 1e-3}]
        set touches_edge [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        if {$touches_keepout && $touches_edge} { set joined 1 }
    }
    verdict $name/joins [expr {$joined}] "from a keep-out's edge to the die's edge, [format %.3f [expr {$x1 - $x0}]] um wide"

    set intruders 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $box]} { incr intruders }
    }
    verdict $name/cells [expr {$intruders == 0}] "$intruders instances inside"

    set pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { if {[overlaps $shape $box]} { incr pins } }
        }
    }
    verdict $name/pins [expr {$pins == 0}] "$pins pin shapes inside"

    set wires 0
    set first_wire ""
    foreach net [$block getNets] {
        set shapes {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] { lappend shapes $shape }
        }
        lappend shapes {*}[wire_shapes [$net getWire]]
        foreach shape $shapes {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [expr {[catch {$shape getBlockVia} found] ? [$shape getVia] : $found}]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top_level} continue
            if {![overlaps $shape $box]} continue
            incr wires
            if {$first_wire eq ""} { set first_wire "[$net getName] on [$layer getName]" }
        }
    }
    verdict $name/wires [expr {$wires == 0}] \
        "$wires wire and via shapes on the layers up to $top_layer[expr {$wires ? ", first $first_wire" : ""}]"
}

# channels: the gap between neighboring macros, where no logic is meant to stand
if {[target channel_max] ne ""} {
    set widest 0.0
    foreach first $macros {
        set a [$first getBBox]
        set nearest_x ""
        set nearest_y ""
        foreach second $macros {
            if {$second eq $first} continue
            set b [$second getBBox]
            if {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin] && [$b xMin] >= [$a xMax]} {
                set gap [microns [expr {[$b xMin] - [$a xMax]}]]
                if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
            }
            if {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin] && [$b yMin] >= [$a yMax]} {
                set gap [microns [expr {[$b yMin] - [$a yMax]}]]
                if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
            }
        }
        foreach gap [list $nearest_x $nearest_y] {
            if {$gap ne "" && $gap > $widest && $gap <= [target channel_span 1e9]} { set widest $gap }
        }
    }
    verdict channels [expr {$widest <= [target channel_max]}] \
        [format "widest %.1f um between neighbors, target at most %s um" $widest [target channel_max]]
}

# pins: side, layer and partners at the same height
set pin_layer [target pin_layer]
set sides [target pin_sides]
set wrong_side {}
set wrong_layer {}
set heights [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong_side "$name (unplaced)"; continue }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge; break }
        }
        if {$wanted ne ""} break
    }
    if {$wanted ne "" && $side ne $wanted} { lappend wrong_side "$name ($side, target $wanted)" }
    if {$pin_layer ne "" && $layer ne $pin_layer} { lappend wrong_layer "$name ($layer)" }
    dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[dict size $sides]} {
    verdict pin_sides [expr {![llength $wrong_side]}] \
        [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] ", "] : "every pin on its edge"}]
}
if {$pin_layer ne ""} {
    verdict pin_layer [expr {![llength $wrong_layer]}] \
        [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] ", "] : "every pin on $pin_layer"}]
}
foreach pair [target pin_pairs] {
    lassign $pair from to
    set apart {}
    set count 0
    dict for {name y} $heights {
        if {[string first $from $name] != 0} continue
        set partner $to[string range $name [string length $from] end]
        incr count
        if {![dict exists $heights $partner]} {
            lappend apart "$name (no $partner)"
        } elseif {[dict get $heights $partner] != $y} {
            lappend apart "$name and $partner"
        }
    }
    verdict pin_pairs/$from$to [expr {$count > 0 && ![llength $apart]}] \
        [expr {[llength $apart] ? [join [lrange $apart 0 9] ", "] : "$count pins level with their partners"}]
}

# supply pins and routing layers
if {[target supply_layer] ne ""} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set layers {}
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        set layers [lsort -unique $layers]
        verdict supply/[$net getName] [expr {$layers eq [list [target supply_layer]]}] \
            "pins on [expr {[llength $layers] ? $layers : "no layer"}], target [target supply_layer]"
    }
}
if {[target top_layer] ne ""} {
    set limit [layer_level [target top_layer]]
    set above 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach shape [wire_shapes [$net getWire]] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $limit} { incr above; break }
        }
    }
    verdict routing_layers [expr {$above == 0}] "$above signal nets above [target top_layer]"
}

# scan chains, traced in the netlist from each scan input
proc chain_loads {net} {
    # Scan inputs and the chain's output gate (by instance name) behind buffers and inverters.
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match [target scan_flop SDFH*] $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet]]
                }
            }
        } elseif {[string match [target scan_gate scan_out_gate_*] [$inst getName]]} {
            lappend found [list gate $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend found [list block $inst $index]
        }
    }
    return $found
}

proc ports_behind {net} {
    # The ports that a net reaches, through buffers and inverters.
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[ports_behind [$out getNet]]
            }
        }
    }
    return $found
}

proc clock_source {iterm} {
    # The port that clocks a pin, through buffers, inverters and clock gates.
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

if {[target scan_chains] ne ""} {
    # A spare flop that a metal fix has used is a register of the design, and must be on a chain.
    set used_spares [target spare_used]
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} continue
        if {[string match [target scan_flop SDFH*] [[$inst getMaster] getName]]} { lappend scan_flops [$inst getName] }
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match [target scan_flop SDFH*] [[$inst getMaster] getName]]
            && ![string match ICG* [[$inst getMaster] getName]]} { incr plain }
    }
    verdict scan/swapped [expr {$plain == 0}] "$plain flops without scan, [llength $scan_flops] scan flops"

    set seen [dict create]
    set lengths {}
    set traced {}
    set bterms [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match [target scan_in scan_in*] [$bterm getName]]} continue
        $bterm getName
    }]]
    foreach in_name $bterms {
        set net [[$block findBTerm $in_name] getNet]
        set order {}
        set ending ""
        set problem ""
        while {$net ne "NULL"} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} { set problem "[llength $loads] scan loads after [llength $order] flops"; break }
            lassign [lindex $loads 0] kind inst index
            if {$kind eq "block"} {
                # a hardened block's own chain, from its scan_in[k] to its scan_out[k]
                set name "[$inst getName]/scan_in\[$index\]"
                if {[dict exists $seen $name]} { set problem "$name on two chains"; break }
                dict set seen $name 1
                lappend order $name
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                continue
            }
            if {$kind eq "gate"} {
                set out_net [[$inst findITerm Y] getNet]
                set ending [ports_behind $out_net]
                set enable [[$inst findITerm B] getNet]
                if {$enable eq "NULL" || [lsearch [lmap b [$enable getBTerms] { $b getName }] [target scan_enable scan_en]] < 0} {
                    set found_enable 0
                    foreach iterm [$enable getITerms] {
                        if {[$iterm isOutputSignal] && [clock_source [[$iterm getInst] findITerm A]] eq [target scan_enable scan_en]} {
                            set found_enable 1
                        }
                    }
                    if {!$found_enable} { set problem "the output gate is not enabled by [target scan_enable scan_en]" }
                }
                break
            }
            set name [$inst getName]
            if {[dict exists $seen $name]} { set problem "$name on two chains"; break }
            dict set seen $name 1
            lappend order $name
            set clock [clock_source [$inst findITerm CLK]]
            if {$clock ni [target scan_clocks clk]} { set problem "$name clocked by '$clock'"; break }
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths [llength $order]
        lappend traced $order
        verdict scan/$in_name [expr {$problem eq "" && [llength $ending] == 1}] \
            "[llength $order] flops to [expr {[llength $ending] ? $ending : "no port"}] [expr {$problem ne "" ? "($problem)" : ""}]"
    }
    verdict scan/chains [expr {[llength $bterms] == [target scan_chains]}] \
        "[llength $bterms] chains, target [target scan_chains]"
    set on_chains {}
    set used_on_chains {}
    foreach name [lsearch -all -inline -glob [dict keys $seen] spare_*] {
        if {[dict exists $used_spares $name]} { lappend used_on_chains $name } else { lappend on_chains $name }
    }
    verdict scan/spares [expr {![llength $on_chains]}] \
        "[llength $on_chains] spare flops on a chain[expr {[llength $on_chains] ? ", first [lindex $on_chains 0]" : ""}][expr {[llength $used_on_chains] ? ", besides the used [join $used_on_chains {, }]" : ""}]"
    set block_segments [llength [lsearch -all -glob [dict keys $seen] */scan_in*]]
    verdict scan/coverage [expr {[dict size $seen] - $block_segments == [llength $scan_flops]}] \
        "[expr {[dict size $seen] - $block_segments}] of [llength $scan_flops] scan flops on a chain"
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        verdict scan/balance [expr {$spread <= [target scan_balance 1]}] "lengths $lengths"
    }

    # the chain order that the flow wrote for the shift simulation
    if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
        set channel [open $::env(CHECK_CHAINS)]
        set listed {}
        set current -1
        foreach line [split [read $channel] \n] {
            set words [regexp -all -inline {\S+} $line]
            if {[lindex $words 0] eq "chain"} { incr current; lappend listed {}; continue }
            if {[llength $words] == 2} { lset listed $current end+1 [lindex $words 0] }
            if {[lindex $words 0] eq "tile"} { lset listed $current end+1 "[lindex $words 1]/scan_in\[[lindex $words 2]\]" }
        }
        close $channel
        set plain [lmap chain $traced { lmap name $chain { string map {\\ {}} $name } }]
        verdict scan/order_file [expr {$listed eq $plain}] "the chain file lists [lmap chain $listed { llength $chain }] flops"
    }
}

# spare islands
# Each island is a tie cell spare_ISLAND_tie and its spares spare_ISLAND_N, all fixed. Every spare input is
# tied through its own island's tie cell, apart from the clock pins of flops, which join a listed clock once
# the tree is built; every spare output is open, and no cell of the design shares a tie net.
# A spare that a metal fix has used is listed under spare_used with its cell and the net of every signal pin.
# It still counts in its island's mix and extent, but is held to those nets instead of the tie net.
if {[target spare_islands] ne ""} {
    set used_spares [target spare_used]
    set tree_built 0
    foreach inst [$block getInsts] { if {[string match clkbuf_* [$inst getName]]} { set tree_built 1; break } }
    set islands [dict create]
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z0-9]+)_(tie|[0-9]+)$} [$inst getName] -> island kind]} continue
        if {$kind eq "tie"} { dict set ties $island $inst } else { dict lappend islands $island $inst }
    }
    set found [lsort [lsort -unique [concat [dict keys $islands] [dict keys $ties]]]]
    set expected [lsort [target spare_islands]]
    set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
    set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
    verdict spares/islands [expr {![llength $missing] && ![llength $extra]}] \
        "[llength $found] islands, [llength $expected] in the targets[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $extra] ? ", not in the targets $extra" : ""}]"

    set centers [dict create]
    set total 0
    foreach island $found {
        set spares [expr {[dict exists $islands $island] ? [dict get $islands $island] : {}}]
        set tie [expr {[dict exists $ties $island] ? [dict get $ties $island] : "NULL"}]
        incr total [llength $spares]

        # mix: the first pattern of the targets that matches the island
        set wanted {}
        dict for {pattern mix} [target spare_mix] {
            if {[string match $pattern $island]} { set wanted $mix; break }
        }
        set counts [dict create]
        foreach inst $spares { dict incr counts [[$inst getMaster] getName] }
        set differences {}
        foreach master [lsort -unique [concat [dict keys $counts] [dict keys $wanted]]] {
            set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
            set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
            if {$have != $want} { lappend differences "$master $have, target $want" }
        }
        set tie_ok [expr {$tie ne "NULL" && [[$tie getMaster] getName] eq [target spare_tie TIELOx1_ASAP7_75t_L]}]
        verdict spares/mix/$island [expr {![llength $differences] && $tie_ok && [dict size $wanted]}] \
            [expr {[llength $differences] ? [join $differences ", "] : "[llength $spares] spares as the targets give"}][expr {$tie_ok ? "" : ", no tie cell"}]

        # ties, clocks and open outputs
        set tie_net NULL
        if {$tie ne "NULL"} {
            foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] } }
        }
        set problems {}
        if {$tie_net eq "NULL"} { lappend problems "the tie cell drives no net" }
        set used {}
        foreach inst $spares {
            set name [$inst getName]
            if {[dict exists $used_spares $name]} { lappend used $inst; continue }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend problems "$name/$pin drives a load"
                    }
                    continue
                }
                if {![$iterm isInputSignal]} continue
                set clocks [expr {[dict exists [target spare_clocks] [[$inst getMaster] getName]] ? [dict get [target spare_clocks] [[$inst getMaster] getName]] : ""}]
                if {$pin eq "CLK" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
                    && ($tree_built || $net ne $tie_net)} {
                    set clock [clock_source $iterm]
                    if {$clock ni $clocks} { lappend problems "$name/CLK clocked by '$clock'" }
                    if {[target spare_clock_reach] ne "" && $net ne "NULL"} {
                        lassign [$inst getLocation] x y
                        set nearest ""
                        foreach other [$net getITerms] {
                            set peer [$other getInst]
                            if {$peer eq $inst || [string match spare_* [$peer getName]] || ![[$peer getMaster] isSequential]} continue
                            lassign [$peer getLocation] peer_x peer_y
                            set distance [microns [expr {abs($peer_x - $x) + abs($peer_y - $y)}]]
                            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                        }
                        if {$nearest eq "" || $nearest > [target spare_clock_reach]} {
                            lappend problems "$name/CLK [expr {$nearest eq "" ? "shares its net with no flop" : [format "%.1f um from the nearest flop of its net" $nearest]}]"
                        }
                    }
                } elseif {$net eq "NULL" || $net ne $tie_net} {
                    lappend problems "$name/$pin not on the island's tie net"
                }
            }
            if {![$inst isFixed]} { lappend problems "$name is [$inst getPlacementStatus]" }
        }
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                set inst [$iterm getInst]
                if {$inst ne $tie && $inst ni $spares} { lappend problems "[$inst getName] shares the tie net" }
            }
            if {[llength [$tie_net getBTerms]]} { lappend problems "the tie net reaches a port" }
        }
        if {$tie ne "NULL" && ![$tie isFixed]} { lappend problems "the tie cell is [$tie getPlacementStatus]" }
        verdict spares/connections/$island [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "inputs tied, [expr {$tree_built ? "flops on [lsort -unique [concat {*}[dict values [target spare_clocks]]]]" : "flop clocks tied until the tree"}], outputs open, fixed[expr {[llength $used] ? ", apart from [llength $used] used [expr {[llength $used] == 1 ? "spare" : "spares"}]" : ""}]"}]

        # used spares
        foreach inst $used {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set listed [dict get $used_spares $name]
            set problems {}
            if {[catch {dict size $listed}]} {
                set listed {}
                lappend problems "the targets give no pin list"
            }
            if {![dict exists $listed cell]} {
                lappend problems "no cell in the targets"
            } elseif {$master ne [dict get $listed cell]} {
                lappend problems "$master, target [dict get $listed cell]"
            }
            set pins 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$net eq "NULL"} { lappend problems "$pin open"; continue }
                set net_name [$net getName]
                if {![dict exists $listed $pin]} { lappend problems "$pin on $net_name, not in the targets"; continue }
                if {$net_name ne [dict get $listed $pin]} { lappend problems "$pin on $net_name, target [dict get $listed $pin]"; continue }
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { lappend problems "$pin alone on $net_name" }
                incr pins
            }
            foreach pin [dict keys $listed] {
                if {$pin ne "cell" && [$inst findITerm $pin] eq "NULL"} { lappend problems "$master has no pin $pin" }
            }
            if {![$inst isFixed]} { lappend problems "[$inst getPlacementStatus], not fixed" }
            lassign [$inst getLocation] x y
            verdict spares/used/$name [expr {![llength $problems]}] \
                [expr {[llength $problems] ? [join $problems ", "] : [format "%s, %d pins on their nets, fixed at (%.3f, %.3f)" $master $pins [microns $x] [microns $y]]}]
        }

        # the island's center and extent
        set x0 ""
        foreach inst [concat $spares [expr {$tie ne "NULL" ? $tie : ""}]] {
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        if {$x0 ne ""} {
            dict set centers $island [list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]]
            set width [microns [expr {$x1 - $x0}]]
            set height [microns [expr {$y1 - $y0}]]
            verdict spares/extent/$island [expr {$width <= [target spare_width 10.0] && $height <= [target spare_height 0.6]}] \
                [format "%.2f x %.2f um at (%.2f, %.2f), target at most %s x %s um" $width $height \
                    {*}[dict get $centers $island] [target spare_width 10.0] [target spare_height 0.6]]
        }
    }
    verdict spares/count [expr {$total >= [target spare_count_min 0] && $total <= [target spare_count_max 1e9]}] \
        "$total spares, target [target spare_count_min 0] to [target spare_count_max 1e9]"
    set spare_names [lmap inst [concat {*}[dict values $islands]] { $inst getName }]
    foreach name [dict keys $used_spares] {
        if {$name ni $spare_names} { verdict spares/used/$name 0 "no spare of this name in an island" }
    }

    # grid: as many distinct columns and rows of centers as the targets give, within a site row of each other
    foreach {pattern columns rows} [target spare_grid] {
        set xs {}
        set ys {}
        dict for {island center} $centers {
            if {![string match $pattern $island]} continue
            lappend xs [lindex $center 0]
            lappend ys [lindex $center 1]
        }
        set distinct {}
        foreach values [list $xs $ys] {
            set groups 0
            set last ""
            foreach value [lsort -real $values] {
                if {$last eq "" || $value - $last > [target spare_grid_tolerance 1.0]} { incr groups }
                set last $value
            }
            lappend distinct $groups
        }
        verdict spares/grid/$pattern [expr {[llength $xs] == $columns * $rows && $distinct eq [list $columns $rows]}] \
            "[llength $xs] islands in [lindex $distinct 0] columns and [lindex $distinct 1] rows, target $columns by $rows"
    }

    # reach: every point of a box within a distance of an island's center, sampled every micron
    foreach {box reach} [target spare_reach] {
        lassign $box bx0 by0 bx1 by1
        if {$box eq "core"} {
            lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] bx0 by0 bx1 by1
        }
        set worst 0.0
        set worst_at ""
        for {set x $bx0} {$x <= $bx1} {set x [expr {$x + 1.0}]} {
            for {set y $by0} {$y <= $by1} {set y [expr {$y + 1.0}]} {
                set nearest 1e9
                dict for {island center} $centers {
                    lassign $center cx cy
                    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
                }
                if {$nearest > $worst} { set worst $nearest; set worst_at [format "(%.0f, %.0f)" $x $y] }
            }
        }
        verdict spares/reach [expr {$worst <= $reach}] \
            [format "every point within %.1f um of an island, farthest at %s, target at most %s um" $worst $worst_at $reach]
    }

    # near: an island within a distance of a macro's pins
    foreach {island macro pattern reach} [target spare_near] {
        set inst [$block findInst $macro]
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {![string match $pattern [[$iterm getMTerm] getName]]} continue
                set box [$iterm getBBox]
                set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
                set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
                incr count
            }
        }
        if {!$count || ![dict exists $centers $island]} {
            verdict spares/near/$island 0 "no island or no pins $macro/$pattern"
            continue
        }
        lassign [dict get $centers $island] cx cy
        set distance [expr {hypot($cx - $sum_x / $count, $cy - $sum_y / $count)}]
        verdict spares/near/$island [expr {$distance <= $reach}] \
            [format "%.1f um from the middle of %s/%s, target at most %s um" $distance $macro $pattern $reach]
    }
}

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
