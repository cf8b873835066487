# Scan insertion on the database: flop swap and stitching by location

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    $iterm getNet
}

# Replaces every plain flop by its scan twin under the same name, with the enable on the scan enable
# port. The scan inputs stay open until stitching.
proc scan_swap {flop_name scan_name enable_port} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "scan: no cell $scan_name" }
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flop_name} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [net_of $inst $pin] }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped to $scan_name"
    return $count
}

# Scan flops (of any size) in the order of a serpentine over the rows, from the middle height outwards, parted into
# chains of equal length. Chain 0 runs south from the middle and chain 1 north, so both start near the
# scan pins in the middle of the west edge.
proc scan_order {scan_pattern chains} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set middle_row [expr {[$core dy] / $row_height / 2}]
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set flop [list [expr {($y - [$core yMin]) / $row_height}] $x [$inst getName]]
        if {[lindex $flop 0] < $middle_row} { lappend south $flop } else { lappend north $flop }
    }

    set order {}
    foreach side [list [lsort -integer -decreasing -index 0 $south] [lsort -integer -index 0 $north]] {
        set rows [dict create]
        foreach flop $side { dict lappend rows [lindex $flop 0] $flop }
        set reverse 0
        dict for {row members} $rows {
            set members [lsort -integer -index 1 $members]
            if {$reverse} { set members [lreverse $members] }
            set reverse [expr {!$reverse}]
            foreach flop $members { lappend order [lindex $flop 2] }
        }
    }

    set per_chain [expr {int(ceil(double([llength $order]) / $chains))}]
    set parted {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $per_chain}]
        lappend parted [lrange $order $first [expr {$first + $per_chain - 1}]]
    }
    return $parted
}

# Stitches each chain from its scan input port through its flops to its scan output port. The output is
# the chain end AND the scan enable, so it stays 0 in functional mode. Whatever drove the output before
# (a tie cell) is removed. Writes the chain order to chain_file: a head line for each chain (number, ports,
# length and whether scan_out gives the scan input inverted), then each flop's name (without the
# database's escapes) and whether it holds the scan input inverted. SDFH drives only QN, so every flop
# after the first inverts once more.
proc scan_stitch {chains in_pattern out_pattern enable_port gate_name chain_file} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $gate_name]
    set enable [[$block findBTerm $enable_port] getNet]
    set inputs [ports_by_index $in_pattern]
    set outputs [ports_by_index $out_pattern]
    if {[llength $inputs] != [llength $chains] || [llength $outputs] != [llength $chains]} {
        error "scan: [llength $chains] chains for [llength $inputs] inputs and [llength $outputs] outputs"
    }
    set channel [open $chain_file w]
    set chain 0
    set created 0
    foreach flops $chains in_port $inputs out_port $outputs {
        set previous [[$block findBTerm $in_port] getNet]
        set inverted 0
        puts $channel "chain $chain $in_port $out_port [llength $flops] [expr {[llength $flops] % 2}]"
        foreach name $flops {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            puts $channel "[string map {\\ {}} $name] $inverted"
            set inverted [expr {!$inverted}]
            set previous [net_of $inst QN]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[incr created]"]
                [$inst findITerm QN] connect $previous
            }
        }
        set out_net [[$block findBTerm $out_port] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                set used [lmap other [$driver getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    set other
                }]
                if {![llength $used]} { odb::dbInst_destroy $driver }
            }
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $out_net
        set pin_box [[lindex [[$block findBTerm $out_port] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        $gate setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {[$pin_box yMin]}]
        $gate setPlacementStatus PLACED
        puts "scan: chain $chain from $in_port to $out_port, [llength $flops] flops"
        incr chain
    }
    close $channel
}
