# Query tile worst setup slack by path class, on a saved stage

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
if {[info exists ::env(FLOW_ROUTED)]} {
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

proc class_line {name direction objects} {
    if {![llength $objects]} {
        puts "class $name: no pins"
        return
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 $direction $objects]
    if {![llength $paths]} {
        puts "class $name: no path"
        return
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "class %-28s %8.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}

set gate_enables [get_pins -hierarchical */u_icg/ENA]
set sorter_enables [get_pins -quiet -hierarchical *u_sorter*u_icg/ENA]
set other_enables {}
foreach pin $gate_enables {
    if {![string match *u_sorter* [get_full_name $pin]]} { lappend other_enables $pin }
}
set distance_ends [get_pins -quiet -hierarchical -filter "name == D" *u_distance*]
set sorter_ends [get_pins -quiet -hierarchical -filter "name == D" *u_sorter*]
set window_ends [get_pins -quiet -hierarchical -filter "name == D" *u_window*]

class_line "register inputs" -to [all_registers -data_pins]
class_line "sorter gate enables" -to $sorter_enables
class_line "other gate enables" -to $other_enables
class_line "distance pipeline" -to $distance_ends
class_line "sorter entries" -to $sorter_ends
class_line "drain window" -to $window_ends
class_line "stall" -from [get_ports stall]
class_line "reset and identity" -from [get_ports {rst_n tile_id*}]
class_line "broadcast input hop" -from [get_ports bcast_in_*]
class_line "drain input hop" -from [get_ports drain_in_*]
class_line "chain output hop" -to [get_ports {bcast_out_* drain_out_*}]
