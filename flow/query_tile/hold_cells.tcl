# Query tile hold delay cells by mode and hop class

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)
set block [ord::get_db_block]

# A hold cell is one of the kit's delay cells, which only the hold repair may use, or a buffer that the
# repair named. The repair also resizes port buffers into delay cells, and these keep their port name.
proc hold_cell {inst} {
    expr {[string match $::hold_cells [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]}
}

proc pass_through {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# loads behind buffers, as port names or instance pins
proc net_loads {net} {
    set found [lmap bterm [$net getBTerms] { list port [$bterm getName] }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[pass_through $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[net_loads [$output getNet]] }
        } else {
            lappend found [list pin $inst [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# driver ahead of buffers
proc net_source {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {none} }
        set inst [$driver getInst]
        if {![pass_through $inst]} { return [list pin $inst [[$driver getMTerm] getName]] }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

# The start of the worst early path through a cell tells a port input from a register behind logic.
proc path_start {inst} {
    set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] -group_path_count 1]
    if {![llength $paths]} { return none }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    expr {[string first / $start] < 0 ? "port" : "register"}
}

proc classify {inst} {
    set loads [net_loads [[$inst findITerm Y] getNet]]
    set source [net_source [[$inst findITerm A] getNet]]
    set load_pins [lmap load $loads { expr {[lindex $load 0] eq "pin" ? [lindex $load 2] : [continue]} }]
    set load_ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
    set gates [lmap load $loads { expr {[lindex $load 0] eq "pin" && [string match scan_out_gate_* [[lindex $load 1] getName]] ? 1 : [continue]} }]

    # shift mode
    if {"SI" in $load_pins} {
        if {[lindex $source 0] eq "pin" && [is_register [lindex $source 1]]} {
            foreach load $loads { if {[lindex $load 0] eq "pin" && [lindex $load 2] eq "SI"} { set capture [lindex $load 1] } }
            set launch [lindex $source 1]
            set leaf [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet] ? "one leaf" : "two leaves"}]
            return [list shift "scan hop" $leaf [list [$launch getName] [$capture getName]]]
        }
        return [list shift "port input" - {}]
    }
    if {"SE" in $load_pins || ([lindex $source 0] eq "port" && [lindex $source 1] eq "scan_en")} {
        return [list shift "port input" - {}]
    }
    if {[llength $gates] || [lsearch -glob $load_ports scan_out*] >= 0} {
        return [list shift "port output" - {}]
    }

    # functional mode
    if {[llength $load_ports]} { return [list func "port output" - {}] }
    if {[lindex $source 0] eq "port"} { return [list func "port input" - {}] }
    if {[lindex $source 0] eq "pin" && [is_register [lindex $source 1]]} { return [list func "register to register" - {}] }
    if {[path_start $inst] eq "port"} { return [list func "port input" - {}] }
    return [list func "register to register" - {}]
}

# count
set counts [dict create]
set hops_with_cells [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    lassign [classify $inst] mode class leaf hop
    set kind [expr {[regexp {^hold[0-9]+$} [$inst getName]] ? "inserted" : "resized"}]
    dict incr counts [list $mode $class $leaf $kind]
    if {[llength $hop]} { dict set hops_with_cells $hop $leaf }
    incr total
}

# every scan hop, with or without cells
set hops 0
set shared 0
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set source [net_source [$si getNet]]
    if {[lindex $source 0] ne "pin" || ![is_register [lindex $source 1]]} continue
    incr hops
    if {[[[lindex $source 1] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared }
}

puts "hold cells: [file tail $::env(FLOW_IN)]"
puts [format "hold cells: %-6s %-21s %-11s %8s %8s %6s" mode class leaf inserted resized total]
foreach row {
    {shift "scan hop" "one leaf"} {shift "scan hop" "two leaves"} {shift "port input" -} {shift "port output" -}
    {func "register to register" -} {func "port input" -} {func "port output" -}
} {
    set inserted [expr {[dict exists $counts [list {*}$row inserted]] ? [dict get $counts [list {*}$row inserted]] : 0}]
    set resized [expr {[dict exists $counts [list {*}$row resized]] ? [dict get $counts [list {*}$row resized]] : 0}]
    puts [format "hold cells: %-6s %-21s %-11s %8d %8d %6d" {*}$row $inserted $resized [expr {$inserted + $resized}]]
}
puts [format "hold cells: %-58s %6d" total $total]
set hops_one_leaf [llength [lsearch -all [dict values $hops_with_cells] "one leaf"]]
puts "hold cells: $hops scan hops, $shared of them on one clock leaf"
puts "hold cells: [dict size $hops_with_cells] scan hops carry delay cells, $hops_one_leaf of them on one clock leaf"
