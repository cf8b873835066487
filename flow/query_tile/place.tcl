# Query tile placement repair and legalization

source [file dirname [info script]]/setup.tcl
read_stage $::env(FLOW_IN)

# port buffers, so that every switching port meets one buffer and the neighbor tile sees a known load
buffer_ports
detailed_placement

# electrical repair
# scan_en is under case analysis in both modes, and still needs a buffer tree to its 2,600 loads.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
report_stage repair_design ss

# setup repair
# Slack beyond the target is given back for area, since the tile at 833 ps closes with little area to
# spare under its utilization bound.
set_opt_config -spend_slack 1
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place ss

# supplies of every cell, the new buffers included
global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_VERILOG)
