# Top-level scan: spine flops by location, then each tile's own two chains

source [file dirname [info script]]/scan.tcl

# The port that clocks a flop before the tree is built, through buffers and inverters.
proc clock_port_of {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} break
        set net [net_of $driver A]
    }
    return ""
}

# Scan flops of one clock in a serpentine over the rows, from south to north.
proc spine_order {scan_pattern clock} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[clock_port_of $inst] ne $clock} continue
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$y / $row_height}] $x [$inst getName]]
    }
    set rows [dict create]
    foreach flop [lsort -integer -index 0 $flops] { dict lappend rows [lindex $flop 0] $flop }
    set order {}
    set reverse 0
    dict for {row members} $rows {
        set members [lsort -integer -index 1 $members]
        if {$reverse} { set members [lreverse $members] }
        set reverse [expr {!$reverse}]
        foreach flop $members { lappend order [lindex $flop 2] }
    }
    return [keep_synchronizers $order]
}

# A synchronizer's first stage may drive nothing but its second stage, so the second stage is moved
# to follow it directly, and the first stage never ends a chain or a share of one.
proc keep_synchronizers {order} {
    foreach name $order {
        if {![string match *first_stage* $name]} continue
        set second [string map {first_stage second_stage} $name]
        set at [lsearch -exact $order $second]
        if {$at < 0} { error "scan: $name has no $second" }
        set order [lreplace $order $at $at]
        set first_at [lsearch -exact $order $name]
        set order [linsert $order [expr {$first_at + 1}] $second]
    }
    return $order
}

# Parts an order into shares of equal length, moving a share's end past a synchronizer's first stage.
proc share_out {order shares} {
    set size [expr {double([llength $order]) / $shares}]
    set parted {}
    set first 0
    for {set share 1} {$share <= $shares} {incr share} {
        set last [expr {$share == $shares ? [llength $order] - 1 : int(round($share * $size)) - 1}]
        while {$last < [llength $order] - 1 && [string match *first_stage* [lindex $order $last]]} { incr last }
        lappend parted [lrange $order $first $last]
        set first [expr {$last + 1}]
    }
    return $parted
}

# Connects an input pin to a net, and removes the tie cell that fed it before, if nothing else uses it.
proc reconnect_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        set rest [$old getITerms]
        if {[llength $rest] == 1 && [[lindex $rest 0] isOutputSignal] && ![llength [$old getBTerms]]} {
            odb::dbInst_destroy [[lindex $rest 0] getInst]
            odb::dbNet_destroy $old
        }
    }
    $iterm connect $net
}

proc output_net {inst pin name} {
    set net [net_of $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Removes whatever drove an output port (a tie cell from the RTL's constant) and drives it by an AND of
# the chain's end and the scan enable, and a buffer, both placed at the port.
proc gate_scan_out {chain port end_net enable gate_name buffer_name} {
    set block [ord::get_db_block]
    set out_net [[$block findBTerm $port] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used [lmap other [$driver getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            set other
        }]
        if {![llength $used]} { odb::dbInst_destroy $driver }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_name] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $end_net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    foreach inst [list $gate $buffer] {
        $inst setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]
        $inst setPlacementStatus PLACED
    }
}

# Length and inversion of each of the tile's chains, from the tile flow's chain file. A chain inverts when
# its scan output gives its scan input inverted.
proc tile_chains {chain_file} {
    set channel [open $chain_file]
    set chains {}
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] ne "chain"} continue
        lassign $line - number - - length inverted
        if {$inverted eq ""} { set inverted [expr {$length % 2}] }
        lappend chains [list $length $inverted]
    }
    close $channel
    return $chains
}

# Stitches the chains. Each entry of main_shares lists a share of spine flops and the tile that follows
# it; the fabric chain has no tile. Writes the chain file: a head line for each chain (number, ports,
# length, inversion from scan_in to scan_out), then one line for each element in shift order. A flop line
# gives its name and whether it holds the scan input inverted. A tile line reads 'tile INSTANCE CHAIN
# LENGTH INVERTED', with the inversion at its entry and the tile's own chain file giving its flops.
proc stitch_top {main_shares fabric_flops tile_chain_file enable_port gate_name buffer_name chain_file} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set tile_chains [tile_chains $tile_chain_file]
    set channel [open $chain_file w]
    set chains $main_shares
    lappend chains [list $fabric_flops ""]
    set number 0
    foreach entry $chains {
        lassign $entry flops tile
        set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
        set inverted 0
        set lines {}
        foreach name $flops {
            set inst [$block findInst $name]
            reconnect_input [$inst findITerm SI] $previous
            lappend lines "[string map {\\ {}} $name] $inverted"
            set inverted [expr {!$inverted}]
            set previous [output_net $inst QN "scan_net_${number}_[llength $lines]"]
        }
        set length [llength $flops]
        if {$tile ne ""} {
            set inst [$block findInst $tile]
            foreach tile_chain {0 1} {
                lassign [lindex $tile_chains $tile_chain] tile_length tile_inverted
                reconnect_input [$inst findITerm "scan_in\[$tile_chain\]"] $previous
                lappend lines "tile $tile $tile_chain $tile_length $inverted"
                set inverted [expr {$inverted ^ $tile_inverted}]
                set previous [output_net $inst "scan_out\[$tile_chain\]" "scan_${tile}_out_$tile_chain"]
                incr length $tile_length
            }
        }
        gate_scan_out $number "scan_out\[$number\]" $previous $enable $gate_name $buffer_name
        puts $channel "chain $number scan_in\[$number\] scan_out\[$number\] $length $inverted"
        puts $channel [join $lines \n]
        puts "scan: chain $number, [llength $flops] spine flops[expr {$tile ne "" ? " and $tile" : ""}], $length in all"
        incr number
    }
    close $channel
}
