# Reports shared by the levels

proc report_stage {name corner} {
    set file $::reports/$name.rpt
    set wns [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set cells 0
    set slvt 0
    set area 0.0
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
    set summary [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
        $name $corner $wns $tns $hold $cells $area [expr {100 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
    puts $summary
    set channel [open $file w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max -group_path_count 10 -scene $corner -fields {slew cap fanout} -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 3 -scene $corner >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Stops the stage if a cell has a supply pin on no net, or on a net of the other kind.
proc require_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "supplies: [llength $open] pins unconnected, such as [lrange $open 0 4]" }
    puts "supplies: every cell's supply pins are connected"
}
