# Query tile global placement, then scan stitching by location

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage global_place ss

scan_stitch [scan_order $scan_flop_pattern $scan_chains] scan_in* scan_out* scan_en $scan_gate_cell \
    $build/scan_chains.txt
global_connect

write_db $::env(FLOW_OUT)
