# Query tile SLVT trial: every logic cell on a path with under FLOW_TRIAL_SLACK of setup slack at the
# release clock is swapped to its SLVT twin, and the tile is timed again at the grade's clock.
# The database is not written back, because the trial only measures what Vt alone gives.

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
report_stage slvt_trial_before ss

# cells on paths under the slack bound
set bound $::env(FLOW_TRIAL_SLACK)
set block [ord::get_db_block]
set chosen {}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || ![string match *_75t_L $name]} continue
    if {[string match spare_* [$inst getName]]} continue
    set twin [string map {_75t_L _75t_SL} $name]
    if {[get_lib_cells -quiet $twin] eq ""} continue
    incr logic
    set worst {}
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne "" && $worst < $bound} { lappend chosen [list $inst $twin] }
}

puts [format "slvt trial: %d of %d cells with an SLVT twin lie under %s ps of slack at the release clock" \
    [llength $chosen] $logic $bound]

# the grade's clock, before and after the swap
proc read_grade {} {
    read_sdc $::env(FLOW_TRIAL_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
}
read_grade
report_stage slvt_trial_grade_before ss

foreach pair $chosen {
    lassign $pair inst twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
}
read_grade
report_stage slvt_trial_grade_after ss
