# Query tile, scan shift mode (ps, fF)

# main clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Holding scan_en at 1 selects the SI input of every scan flop and opens every clock gate, so only
# shift paths are timed.
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester and scan hops
# Input and output budgets add up to the shift period, which leaves the scan hop between tiles its
# uncertainty and the channel wire.
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min -10 [all_outputs]
