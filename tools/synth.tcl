# Synthesis of one level, driven by tools.mk
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC SDC_DIR LIBS... -- RTL...

set words [split [join $argv " "] " "]
set separator [lsearch -exact $words --]
lassign $words top out sdc sdc_dir
set libraries [lrange $words 4 [expr {$separator - 1}]]
set sources [lrange $words [expr {$separator + 1}] end]
file mkdir $out
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 6}]

# libraries: slow corner, LVT first so that it sets the units and the flops
foreach library $libraries {
    read_liberty $library
}

# Flops map to DFFHQNx1 alone, which has the scan twin SDFHx1. The other flops, latches and scan cells
# are barred, and so are the weakest drive strengths, which congest ASAP7 rows. Sequential cells come
# from the LVT library only.
set_dont_use {
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers pair by name with the RTL, and constant or equal ones stay, because sign-off compares the
# register list of the netlist with the RTL's. Registers keep their polarity for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# macros of the build, such as the sorter depth of a variant (KNN_K=16)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir $sdc_dir $sdc

# Instantiated clock gates stay as placed, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept as instantiated"
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt

# logic cells: all but flops, clock gates and tie cells
set total 0
set logic 0
set channel [open $out/cells.rpt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*([0-9]+)\s+[0-9.]+\s+(\S+_ASAP7_\S+)$} $line -> count cell]} continue
    incr total $count
    if {![regexp {^(DFF|SDF|ICG|TIE)} $cell]} { incr logic $count }
}
close $channel
set channel [open $out/results.rpt a]
puts $channel "logic_cells $logic"
puts $channel "total_cells $total"
close $channel
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/paths.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/$top.v
