# Query tile scan swap: every flop becomes its scan twin before placement

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)

scan_swap $flop_cell $scan_flop_cell scan_en
global_connect

write_db $::env(FLOW_OUT)
